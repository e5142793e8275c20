#!/usr/bin/env python3
# =============================================================================
# eco_rename.py : name an ECO netlist's spare flops after the RTL registers
# =============================================================================

import argparse
import json
import re
import sys


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="the ECO stage's map of ECO cells to spares")
    parser.add_argument("--registers", required=True, help="ECO register, RTL register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = {}
    for line in open(args.registers):
        line = line.split("#", 1)[0].split()
        if line:
            if len(line) != 2:
                raise SystemExit(f"eco_rename: cannot read {' '.join(line)}")
            table[line[0]] = line[1]
    cells = json.load(open(args.map))["cells"]
    flops = {cell["cell"].split("$")[0]: cell for cell in cells if cell["master"] == "sg13g2_dfrbpq_1"}
    if set(flops) != set(table):
        raise SystemExit(f"eco_rename: the map's registers {sorted(set(flops) ^ set(table))} are not in both")

    text = open(args.netlist).read()
    for register, rtl in sorted(table.items()):
        cell = flops[register]
        spare = cell["spare"]
        output = cell["connections"]["Q"]
        pattern = rf"(\n\s*sg13g2_dfrbpq_1\s+){re.escape(spare)}(\s*\()"
        text, count = re.subn(pattern, lambda m: m.group(1) + escaped(rtl + "$_DFF_PP0_") + m.group(2), text)
        if count != 1:
            raise SystemExit(f"eco_rename: {spare} found {count} times in the netlist")
        # The flop's output net takes the register's name
        replacement = escaped(rtl)
        text, count = re.subn(rf"(?<![\w\\$\[\].]){re.escape(output)}(?![\w\[\].$])", lambda m: replacement, text)
        if count < 2:
            raise SystemExit(f"eco_rename: net {output} of {spare} found {count} times")
    open(args.out, "w").write(text)
    print(f"eco_rename: {len(table)} spare flops named after their RTL registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
