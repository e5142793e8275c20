#!/usr/bin/env python3
# ==============================================================================
# model_check.py : hand-off timing models against the routed block
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

TIMEOUT_S = 1800
TOP = "mctl_model_top"
CHECKS = (("max", "setup"), ("min", "hold"))

# The difference allowed between the model and the block at every port. The
# model's input pins are one lumped capacitance where the block has an RC net
# behind the port driver, which moves the driver's delay and the slew at the
# first cell. That costs up to 22 ps on the AXI W data pins, whose 0.2 pF
# wires run to input buffers far from the pins, and about 10 ps at the
# clk_core pin. Linear interpolation of the 10 fF load between the model's
# table points adds a few ps. A model written from the nominal extraction
# misses the slow corner's block by up to 139 ps, and one of a neighbouring
# corner by more than 500 ps.
TOLERANCE_PS = 30.0

# Port groups of each mode, first match. Resets have no hold check. In func
# the clock, scan and test ports are timed by neither side. In shift the
# scan ports are timed, and every other port keeps a tester budget against
# the clock that it meets inside, so the write and command pins meet clk_mem.
LANES = (
    ("lane0 read",  "input",  ("lane0_dq_i*",), ("max", "min")),
    ("lane1 read",  "input",  ("lane1_dq_i*",), ("max", "min")),
    ("lane2 read",  "input",  ("lane2_dq_i*",), ("max", "min")),
    ("lane0 write", "output", ("lane0_dq_o*", "lane0_dqm*"), ("max", "min")),
    ("lane1 write", "output", ("lane1_dq_o*", "lane1_dqm*"), ("max", "min")),
    ("lane2 write", "output", ("lane2_dq_o*", "lane2_dqm*"), ("max", "min")),
    ("command",     "output", ("sd_*",), ("max", "min")),
)
BUSES = (
    ("axi in",      "input",  ("axi_*",), ("max", "min")),
    ("axi out",     "output", ("axi_*",), ("max", "min")),
    ("ahb in",      "input",  ("ahb_*",), ("max", "min")),
    ("ahb out",     "output", ("ahb_*",), ("max", "min")),
)
RESETS = ("resets", "input", ("rst_core_n", "rst_mem_n", "hresetn"), ("max",))
CLOCK_PORTS = ("clk_core", "clk_mem", "hclk", "rck?", "lane?_ck")
GROUPS = {
    "func": BUSES + LANES + (
        RESETS,
        ("untimed",     None,     CLOCK_PORTS + ("scan_*", "test_mode"), ()),
    ),
    "shift": BUSES + LANES + (
        RESETS,
        ("scan in",     "input",  ("scan_in*",), ("max", "min")),
        ("scan out",    "output", ("scan_out*",), ("max", "min")),
        ("untimed",     None,     CLOCK_PORTS + ("scan_en", "test_mode"), ()),
    ),
}


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

def block(text, start):
    """Text from the brace at or after start to its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[open_at:index + 1]
    raise ValueError(f"unbalanced braces after offset {start}")


def model_ports(path):
    """Ports of the model's one cell as (name, direction, bus range or None), and
    the clocks with a combinational arc to each output pin."""
    text = open(path).read()
    ranges = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.start())
        bits = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)\s*;", body, re.S)
        if not bits:
            raise ValueError(f"bus type {match.group(1)} has no bit range")
        ranges[match.group(1)] = (int(bits.group(1)), int(bits.group(2)))

    cells = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    cell = block(text, cells[0].start())

    # Pins and buses at the cell's own level; supply pins are not ports
    ports = []
    depth = 0
    for match in re.finditer(r'(?<![\w])(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|\{|\}', cell):
        if match.group(1) and depth == 1:
            body = block(cell, match.start())
            direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
            if not direction:
                raise ValueError(f"port {match.group(2)} has no direction")
            bus_range = None
            if match.group(1) == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
                if not bus_type or bus_type.group(1) not in ranges:
                    raise ValueError(f"bus {match.group(2)} has no known type")
                bus_range = ranges[bus_type.group(1)]
            ports.append((match.group(2), direction.group(1), bus_range))
        depth += 1 if match.group(0).endswith("{") else -1 if match.group(0) == "}" else 0

    sources = {}
    for match in re.finditer(r'(?<![\w])pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', cell):
        body = block(cell, match.start())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = block(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            if related and re.search(r"timing_type\s*:\s*combinational\s*;", arc):
                sources.setdefault(match.group(1), set()).add(related.group(1))
    return ports, sources


def bits(ports):
    """Single-bit port names."""
    names = []
    for name, direction, bus_range in ports:
        if bus_range is None:
            names.append((name, direction))
        else:
            low, high = sorted(bus_range)
            names.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
    return names


def write_wrapper(ports, path):
    """A top with one instance of the model and a port of the same name for each pin."""
    lines = [f"module {TOP} (", ",\n".join(f"  {name}" for name, _, _ in ports), ");", ""]
    for name, direction, bus_range in ports:
        width = f" [{bus_range[0]}:{bus_range[1]}]" if bus_range else ""
        lines.append(f"  {direction}{width} {name};")
    lines += ["", "  mctl u_mctl ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

def run_session(args, corner, side, settings):
    """Per-port slack of one side at one corner: {port: (direction, values)}."""
    stem = os.path.join(args.out, f"{side}_{corner}")
    table = stem + ".tsv"
    if os.path.exists(table):
        os.remove(table)

    environment = dict(os.environ)
    environment.update(settings)
    environment.update({
        "MODEL_SIDE": side,
        "MODEL_LIBS": " ".join(getattr(args, f"{corner}_libs")),
        "MODEL_BUDGETS": args.budgets,
        "MODEL_TABLE": table,
        "MODEL_REPORT": stem + ".rpt",
    })
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_timing.tcl")]
    try:
        with open(stem + ".log", "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, f"{corner} {side}: timed out after {TIMEOUT_S} s, see {stem}.log"

    # A session counts only if it exited cleanly, with no timer warning, and
    # wrote a complete table
    problems = [line.strip() for line in open(stem + ".log", errors="replace")
                if line.startswith(("Error", "[ERROR", "[WARNING STA"))]
    if status != 0 or problems:
        return None, f"{corner} {side}: {problems[0] if problems else f'exit status {status}'}, see {stem}.log"
    if not os.path.exists(table):
        return None, f"{corner} {side}: no result table, see {stem}.log"
    lines = open(table).read().splitlines()
    if not lines or lines[-1] != "END":
        return None, f"{corner} {side}: result table incomplete, see {stem}.log"

    slack = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("input", "output", "inout", "power", "ground") or \
                any(value != "-" and not re.fullmatch(r"-?\d+(\.\d+)?(e[-+]?\d+)?", value) for value in fields[2:]):
            return None, f"{corner} {side}: result line not understood: {line}"
        # Supply pins are ports of the layout and not of the model
        if fields[1] in ("power", "ground"):
            continue
        values = [None if value == "-" else float(value) for value in fields[2:]]
        slack[fields[0]] = (fields[1], dict(zip(("max", "min", "crpr_max", "crpr_min"), values)))
    if not slack:
        return None, f"{corner} {side}: no ports timed, see {stem}.log"
    return slack, None


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def group_of(groups, name, direction):
    for group, wanted, patterns, _ in groups:
        if (wanted is None or wanted == direction) and any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return group
    return None


def compare(groups, corner, members, model, block_side):
    """Rows (group, corner, check, ports, model, block, difference, port difference, crpr,
    verdict, notes) of one corner."""
    rows = []
    for group, _, _, checks in groups:
        names = members[group]
        if not checks:
            timed = sorted({name for name in names for side in (model, block_side)
                            for check, _ in CHECKS if side[name][1][check] is not None})
            notes = [f"timed but expected untimed: {', '.join(timed)}"] if timed else []
            rows.append((group, corner, "none", len(names), None, None, None, None, None,
                         "FAIL" if timed else "PASS", notes))
            continue

        for check, label in CHECKS:
            model_slack = {name: model[name][1][check] for name in names if model[name][1][check] is not None}
            block_slack = {name: block_side[name][1][check] for name in names
                           if block_side[name][1][check] is not None}
            notes = []
            only_block = sorted(set(block_slack) - set(model_slack))
            only_model = sorted(set(model_slack) - set(block_slack))
            if only_block:
                notes.append(f"no {label} on the model side: {', '.join(only_block[:8])}"
                             + (f" and {len(only_block) - 8} more" if len(only_block) > 8 else ""))
            if only_model:
                notes.append(f"no {label} on the block side: {', '.join(only_model[:8])}"
                             + (f" and {len(only_model) - 8} more" if len(only_model) > 8 else ""))

            if check not in checks:
                if model_slack or block_slack:
                    rows.append((group, corner, label, len(names), None, None, None, None, None, "FAIL",
                                 notes + [f"{label} found where none is expected"]))
                continue
            shared = set(model_slack) & set(block_slack)
            if not shared:
                rows.append((group, corner, label, 0, None, None, None, None, None, "FAIL",
                             notes + [f"no port has a {label} path on both sides"]))
                continue

            model_worst = min(model_slack.values())
            block_worst = min(block_slack.values())
            difference = (model_worst - block_worst) * 1000.0
            worst_port = max(shared, key=lambda name: abs(model_slack[name] - block_slack[name]))
            port_difference = (model_slack[worst_port] - block_slack[worst_port]) * 1000.0
            credits = [block_side[name][1]["crpr_" + check] for name in block_slack]
            crpr = None
            if all(value is not None for value in credits):
                crpr = (min(credits) - block_worst) * 1000.0
            if abs(port_difference) > TOLERANCE_PS:
                notes.append(f"{worst_port} differs by {port_difference:+.1f} ps")
            good = not only_block and not only_model and abs(difference) <= TOLERANCE_PS \
                and abs(port_difference) <= TOLERANCE_PS
            rows.append((group, corner, label, len(shared), model_worst, block_worst, difference, port_difference,
                         crpr, "PASS" if good else "FAIL", notes))
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Times the hand-off models and the routed block with the "
                                     "same port budgets and compares the slack of each port group.")
    parser.add_argument("--mode", required=True, choices=sorted(GROUPS), help="mode of the models and budgets")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=["slow", "typ", "fast"])
    for corner in ("slow", "typ", "fast"):
        parser.add_argument(f"--{corner}-model", help=f"{corner} corner Liberty model")
        parser.add_argument(f"--{corner}-spef", help=f"{corner} corner parasitics of the block")
        parser.add_argument(f"--{corner}-libs", nargs="+", help=f"{corner} corner cell and SRAM libraries")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="standard cell and SRAM LEF")
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--layout", required=True, help="DEF of the routed block")
    parser.add_argument("--budgets", required=True, help="port budgets, read on both sides")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for corner in args.corners:
        for item in ("model", "spef", "libs"):
            if not getattr(args, f"{corner}_{item}"):
                parser.error(f"--{corner}-{item} is needed for the {corner} corner")
    os.makedirs(args.out, exist_ok=True)
    args.budgets = os.path.abspath(args.budgets)
    started = time.time()
    groups = GROUPS[args.mode]

    problems = []
    rows = []
    wrapper = os.path.join(args.out, f"{TOP}.v")
    first_ports = None
    for corner in args.corners:
        model_path = getattr(args, f"{corner}_model")

        # Wrapper from the model's own pins, the same at every corner
        try:
            ports, sources = model_ports(model_path)
        except (OSError, ValueError) as error:
            problems.append(f"{corner} model: {model_path}: {error}")
            continue
        if first_ports is None:
            first_ports = ports
            write_wrapper(ports, wrapper)
        elif ports != first_ports:
            problems.append(f"{corner} model: its pins differ from the {args.corners[0]} model's")
            continue
        for lane in (0, 1, 2):
            if "clk_mem" not in sources.get(f"lane{lane}_ck", ()):
                problems.append(f"{corner} model: lane{lane}_ck has no arc from clk_mem")

        # Every port in exactly one group
        members = {group: [] for group, _, _, _ in groups}
        for name, direction in bits(ports):
            group = group_of(groups, name, direction)
            if group is None:
                problems.append(f"{corner} model: port {name} belongs to no group")
            else:
                members[group].append(name)

        model, problem = run_session(args, corner, "model", {
            "MODEL_LEFS": " ".join([args.tech_lef, args.abstract]),
            "MODEL_LIBERTY": os.path.abspath(model_path),
            "MODEL_NETLIST": wrapper,
            "MODEL_TOP": TOP,
        })
        if problem:
            problems.append(problem)
            continue
        block_side, problem = run_session(args, corner, "block", {
            "MODEL_LEFS": " ".join([args.tech_lef] + args.cell_lefs),
            "MODEL_DEF": os.path.abspath(args.layout),
            "MODEL_SPEF": os.path.abspath(getattr(args, f"{corner}_spef")),
        })
        if problem:
            problems.append(problem)
            continue

        expected = {name for name, _ in bits(ports)}
        for side, slack in (("model", model), ("block", block_side)):
            if set(slack) != expected:
                missing = sorted(expected - set(slack)) + sorted(set(slack) - expected)
                problems.append(f"{corner} {side}: ports differ from the model's pins: {', '.join(missing[:8])}")
        if any(problem.startswith(f"{corner} ") for problem in problems):
            continue
        rows += compare(groups, corner, members, model, block_side)

    # Table
    def number(value, scale, digits):
        return "-" if value is None else f"{value * scale:+.{digits}f}"

    print(f"Timing models of mode {args.mode} against the block at {os.path.abspath(args.layout)}, "
          f"tolerance {TOLERANCE_PS:.0f} ps")
    print(f"{'group':13s}{'corner':8s}{'check':7s}{'ports':>6s}{'model ns':>10s}{'block ns':>10s}"
          f"{'diff ps':>9s}{'port ps':>9s}{'crpr ps':>9s}  result")
    passed = failed = 0
    for group, corner, check, count, model_worst, block_worst, difference, port_difference, crpr, verdict, notes \
            in sorted(rows, key=lambda row: [group for group, _, _, _ in groups].index(row[0])):
        print(f"{group:13s}{corner:8s}{check:7s}{count:6d}{number(model_worst, 1, 3):>10s}"
              f"{number(block_worst, 1, 3):>10s}{number(difference, 1, 1):>9s}{number(port_difference, 1, 1):>9s}"
              f"{number(crpr, 1, 1):>9s}  {verdict}")
        for note in notes:
            print(f"    {note}")
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
    for problem in problems:
        print(f"ERROR {problem}")
    failed += len(problems)

    print(f"corners {' '.join(args.corners)} in {time.time() - started:.0f} s")
    print(f"model_check {args.mode}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
