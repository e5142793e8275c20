#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py : four-state reset simulation of the control outputs
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TIMEOUT_S = 900
CONTROLS = 28

# Release 2.1's registers are the flops of the ECO's map. The ECO's register
# table names the RTL register that each holds, and release 2.2's RTL holds
# every register of the table.
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# Kit models of the cells and macros that the RTL instantiates
KIT_LIBRARIES = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
]


def lane_dead_registers(map_path, table_path, out):
    """Writes the bench's list of the ECO's registers; returns their names.
    Without a map, every register of the table is listed."""
    table = {}
    for line in open(table_path):
        words = line.split("#", 1)[0].split()
        if words:
            if len(words) != 2:
                raise ValueError(f"line of {table_path} not understood: {line.strip()}")
            table[words[0]] = words[1]
    if map_path:
        bases = []
        for cell in json.load(open(map_path))["cells"]:
            if re.match(r"sg13g2_s?df", cell["master"]):
                bases.append(cell["cell"].split("$")[0])
    else:
        bases = list(table)
    widths = {}
    for base in bases:
        if base not in table:
            raise ValueError(f"ECO flop {base} is not in {table_path}")
        match = re.fullmatch(r"([\w.]+?)(?:\[(\d+)\])?", table[base])
        if not match:
            raise ValueError(f"RTL register name not understood: {table[base]}")
        name, bit = match.group(1), int(match.group(2) or 0)
        widths[name] = max(widths.get(name, 0), bit + 1)
    if not widths:
        raise ValueError(f"no flop in the ECO map {map_path}" if map_path else f"no register in {table_path}")

    lines = []
    for index, path in enumerate(sorted(widths)):
        lines.append((index, path.split(".")[-1], f"dut.{path}"))
    with open(os.path.join(out, "lane_dead_registers.svh"), "w") as handle:
        handle.write(f"// Written by reset_xcheck.py from {map_path or table_path}\n")
        handle.write(f"`define LANE_DEAD_REGISTERS {len(lines)}\n")
        handle.write("`define LANE_DEAD_VALUES " + " ".join(
            f"values[CONTROLS + {index}] = 13'({path});" for index, _, path in lines) + "\n")
        handle.write("`define LANE_DEAD_NAMES " + " ".join(
            f'names[CONTROLS + {index}] = "{name}";' for index, name, _ in lines) + "\n")
    return [name for _, name, _ in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, from tools/tools.mk")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file with the file list")
    parser.add_argument("--lane-dead", metavar="MAP",
                        help="ECO map of release 2.1, whose registers and STATUS.LANE_DEAD are also checked")
    parser.add_argument("--lane-dead-rtl", action="store_true",
                        help="the RTL holds every register of the ECO register table, which is checked with "
                             "STATUS.LANE_DEAD as with --lane-dead")
    parser.add_argument("--registers", default=os.path.join(ROOT, "eco", "mctl_eco2_registers.txt"),
                        help="ECO register table: each ECO register and the RTL register it holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rtl = os.path.abspath(args.rtl)
    print(f"reset_xcheck on {rtl}")

    # File list, in design.json's order, from the chosen folder
    design = json.load(open(args.design))
    sources = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in KIT_LIBRARIES + sources if not os.path.exists(path)]
    if missing:
        print(f"ERROR missing {missing[0]}")
        print("reset_xcheck: 0 passed, 1 failed")
        return 1
    registers = []
    lane_dead = bool(args.lane_dead or args.lane_dead_rtl)
    if lane_dead:
        try:
            registers = lane_dead_registers(args.lane_dead, args.registers, args.out)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"ERROR {error}")
            print("reset_xcheck: 0 passed, 1 failed")
            return 1
        print(f"ECO registers from {os.path.abspath(args.lane_dead or args.registers)}: {', '.join(registers)}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        if lane_dead:
            handle.write("-DXCHECK_LANE_DEAD\n")
            handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in KIT_LIBRARIES:
            handle.write(f"-v {path}\n")
        for path in sources + [os.path.join(SCRIPTS, "reset_xcheck_tb.sv")]:
            handle.write(path + "\n")

    # Simulation
    log = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "reset_xcheck_tb"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = f"a time-out after {TIMEOUT_S} s"
    lines = open(log, errors="replace").read().splitlines()

    # Result lines
    rows = []
    samples = 0
    done = False
    for line in lines:
        if not line.startswith("XCHECK"):
            continue
        match = re.fullmatch(r"XCHECK (\w+)\s+(\d+)\s+([\d.]+)", line.strip())
        if match:
            rows.append((match.group(1), int(match.group(2)), float(match.group(3))))
        elif re.fullmatch(r"XCHECK samples \d+", line.strip()):
            samples = int(line.split()[-1])
        elif line.strip() == "XCHECK DONE":
            done = True
        else:
            print(f"ERROR result line not understood: {line}")
            done = False
            break
    expected = CONTROLS + (len(registers) + 1 if lane_dead else 0)
    if lane_dead and {name for name, _, _ in rows[CONTROLS:]} != set(registers) | {"status_lane_dead"}:
        done = False
    if not done or len(rows) != expected or samples == 0:
        print(f"ERROR simulation ended with {status}, {len(rows)} of {expected} outputs reported, see {log}")
        print("reset_xcheck: 0 passed, 1 failed")
        return 1

    # Table
    print(f"{'output':16s}{'unknown samples':>16s}{'first at ns':>14s}  result")
    passed = failed = 0
    for name, misses, first in rows:
        good = misses == 0
        print(f"{name:16s}{misses:>16d}{(f'{first:.1f}' if misses else '-'):>14s}  {'PASS' if good else 'FAIL'}")
        passed += good
        failed += not good
    print(f"{samples} samples from the release of the last reset, through each reset alone")

    # An assertion or $error in the design fails the run too
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    good = status == 0 and not errors
    print(f"simulation exit status {status}, {len(errors)} errors: {'PASS' if good else 'FAIL'}")
    for line in errors[:5]:
        print(f"  {line}")
    passed += good
    failed += not good
    print(f"reset_xcheck: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
