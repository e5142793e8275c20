#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : functional ECO patch from two synthesized netlists
# =============================================================================
#
# Registers, clock gates, macros and ports keep their names from one
# synthesis to the next, while gates and nets are numbered afresh. Every net
# is therefore given a structural key: the cell type and pin of its driver
# and the keys of the driver's inputs, down to register outputs, macro
# outputs and ports. A register whose inputs have the same keys in both
# netlists is unchanged. For every changed register input, the new netlist's
# cone is copied, stopping at any net whose key the released netlist already
# has under a name that the layout still holds.

import argparse
import collections
import hashlib
import re
import sys

Netlist = collections.namedtuple("Netlist", "ports outputs insts drivers loads")


# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro].update(())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
    return outputs


def liberty_state_cells(path):
    cells = set()
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cells.add(cell)
        elif cell and "clock_gating_integrated_cell" in line:
            cells.add(cell)
    return cells


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_REF = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if not text:
        return None
    match = NET_REF.match(text)
    if not match:
        raise ValueError(f"unsupported connection '{text}'")
    return plain(match.group(1)) + (match.group(2) or "")


def read_netlist(path, outputs):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    statements = text.split(";")
    insts = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.DOTALL)
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name.strip())
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head in ("module", "endmodule", "wire") or head.startswith("endmodule"):
            continue
        match = re.match(r"(\w+)\s+(" + IDENT + r")\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise ValueError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if value.startswith("{"):
                # A bus pin's bits, the highest first
                bits = [bit for bit in re.split(r"\s*,\s*", value.strip("{} \n")) if bit]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                continue
            net = net_name(value)
            if net is not None:
                pins[pin] = net
        insts[plain(name)] = (cell, pins)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, (cell, pins) in insts.items():
        if cell not in outputs:
            raise ValueError(f"{path}: no library view of {cell}")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                if net in drivers:
                    raise ValueError(f"{path}: {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return Netlist(ports, [p for p, d in ports.items() if d != "input"], insts, drivers, loads)


# -----------------------------------------------------------------------------
# Structural keys
# -----------------------------------------------------------------------------

def register_base(name):
    return name.split("$", 1)[0]


class Keys:
    def __init__(self, netlist, state_cells, macros):
        self.netlist = netlist
        self.state_cells = state_cells
        self.macros = macros
        self.memo = {}

    def leaf(self, inst):
        cell = self.netlist.insts[inst][0]
        return cell in self.state_cells or cell in self.macros

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = ("undriven", current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.memo[current] = ("port", pin)
                stack.pop()
                continue
            if self.leaf(inst):
                self.memo[current] = ("state", register_base(inst), pin)
                stack.pop()
                continue
            cell, pins = self.netlist.insts[inst]
            inputs = sorted((p, n) for p, n in pins.items() if n != current)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue

            # Drive strength and buffers do not change a function
            family = re.sub(r"_\d+$", "", cell)
            if family == "sg13g2_buf":
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                digest = hashlib.sha1(repr((family, pin, [(p, self.memo[n]) for p, n in inputs])).encode())
                self.memo[current] = ("gate", digest.hexdigest())
            stack.pop()
        return self.memo[net]


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", required=True, help="registers that the patch changes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="edit script for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    state_cells = liberty_state_cells(args.liberty)
    macros = {name for name in outputs if name.startswith("RM_")}
    if not state_cells:
        raise SystemExit("eco_cones: no register cell in the library")

    old = read_netlist(args.old, outputs)
    new = read_netlist(args.new, outputs)
    layout = read_netlist(args.layout, outputs)
    old_keys = Keys(old, state_cells, macros)
    new_keys = Keys(new, state_cells, macros)

    # Registers, clock gates and macros by base name
    def leaves(netlist, keys):
        return {register_base(name): name for name in netlist.insts if keys.leaf(name)}

    old_leaves = leaves(old, old_keys)
    new_leaves = leaves(new, new_keys)
    layout_leaves = {register_base(name): name for name, (cell, _) in layout.insts.items()
                     if cell in state_cells or cell in macros}
    report = []
    if set(old_leaves) != set(new_leaves):
        gone = sorted(set(old_leaves) - set(new_leaves))
        added = sorted(set(new_leaves) - set(old_leaves))
        raise SystemExit(f"eco_cones: registers differ, gone {gone[:5]}, added {added[:5]}")
    missing = sorted(set(new_leaves) - set(layout_leaves))
    if missing:
        raise SystemExit(f"eco_cones: {len(missing)} registers are not in the layout, first {missing[0]}")

    # Inputs of the registers that the patch changes. Synthesis maps the
    # unchanged logic afresh too, so the changed registers come from the
    # patch's own list, and the equivalence checks prove that list whole.
    changed = []
    patterns = [line.split()[1] for line in open(args.registers)
                if line.split() and line.split()[0] == "register"]
    if not patterns:
        raise SystemExit(f"eco_cones: {args.registers} lists no register")
    for pattern in patterns:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [base for base in new_leaves if regex.match(base)]
        if not matches:
            raise SystemExit(f"eco_cones: no register matches {pattern}")
        for base in sorted(matches):
            # Only the next state changes: clock and reset come from the
            # released layout's own trees
            new_cell, new_pins = new.insts[new_leaves[base]]
            if new_cell not in state_cells or "D" not in new_pins:
                raise SystemExit(f"eco_cones: {base} is no register with a D input")
            changed.append((base, "D"))
    for port in new.outputs:
        if new_keys.key(port) != old_keys.key(port):
            report.append(f"note: output {port} differs in structure; the equivalence checks judge it")

    # Old keys that the layout still holds under the released name
    reusable = {}
    layout_nets = set(layout.drivers)
    for net in old.drivers:
        key = old_keys.key(net)
        if key[0] == "gate" and net in layout_nets and key not in reusable:
            reusable[key] = net

    # Copy the cones
    cells = {}
    nets = {}
    reused = set()
    lines = []

    def source(net):
        """Layout reference for a net of the new netlist, copying its driver if needed."""
        key = new_keys.key(net)
        if key[0] == "port":
            return ("port", key[1])
        if key[0] == "state":
            return ("pin", layout_leaves[key[1]], key[2])
        if key[0] == "undriven":
            raise SystemExit(f"eco_cones: {net} has no driver in the new netlist")
        if key in reusable:
            reused.add(reusable[key])
            return ("net", reusable[key])
        if net in nets:
            return ("new", nets[net])
        inst, pin = new.drivers[net]
        nets[net] = f"{args.prefix}_net_{len(nets)}"
        cell, pins = new.insts[inst]
        copy = f"{args.prefix}_cell_{len(cells)}"
        cells[inst] = (copy, cell)
        lines.append(f"eco_cell {tcl_word(copy)} {cell}")
        lines.append(f"eco_connect {tcl_word(copy)} {pin} new {tcl_word(nets[net])}")
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in outputs[cell]:
                if input_net != net:
                    raise SystemExit(f"eco_cones: {inst} has a second output in the cone")
                continue
            reference = source(input_net)
            lines.append(f"eco_connect {tcl_word(copy)} {input_pin} " + " ".join(tcl_word(word) for word in reference))
        return ("new", nets[net])

    sys.setrecursionlimit(100000)
    reconnects = []
    for base, pin in changed:
        name = new_leaves[base]
        new_pins = new.insts[name][1]
        if pin not in new_pins:
            raise SystemExit(f"eco_cones: {base}/{pin} is unconnected in the new netlist")
        reference = source(new_pins[pin])
        reconnects.append(f"eco_reconnect {tcl_word(layout_leaves[base])} {pin} " +
                          " ".join(tcl_word(word) for word in reference))

    with open(args.tcl, "w") as handle:
        handle.write("# Written by scripts/eco_cones.py; do not edit\n")
        handle.write("\n".join(lines + reconnects) + "\n")

    counts = collections.Counter(cell for _, cell in cells.values())
    report.append(f"changed register inputs: {len(changed)}")
    for base, pin in changed:
        report.append(f"  {base}/{pin}")
    report.append(f"cells copied: {len(cells)}")
    for cell, count in sorted(counts.items()):
        report.append(f"  {cell:24s} {count}")
    report.append(f"released nets reused as cone inputs: {len(reused)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
