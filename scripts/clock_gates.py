#!/usr/bin/env python3
# =============================================================================
# clock_gates.py : clock gates and gated registers of a netlist
# =============================================================================

import argparse
import collections
import re
import sys

UNITS = ["u_axi", "u_sched", "u_wpath", "u_launch", "u_rpath", "u_scrub", "u_regs"]

REGISTER_CELL = re.compile(r"sg13g2_s?df\w*$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
PASS_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    inputs = set()
    for names in PORT.findall(text):
        inputs.update(name.strip() for name in names.split(",") if name.strip())
    cells = []
    for cell, instance, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells.append((cell, clean(instance), pins))
    if not cells:
        raise NetlistError(f"no cells read from {path}")
    return inputs, cells


def unit_of(instance):
    first = instance.split(".", 1)[0]
    return first if first in UNITS else "top"


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

def trace(net, drivers, inputs):
    # Back through buffers, inverters and gates to a clock port
    gates = []
    seen = set()
    while net not in inputs:
        if net in seen or net not in drivers:
            raise NetlistError(f"clock net {net} does not reach an input port")
        seen.add(net)
        cell, instance, pins = drivers[net]
        if GATE_CELL.match(cell):
            gates.append(instance)
            net = pins["CLK"]
        elif PASS_CELL.match(cell):
            net = pins["A"]
        else:
            raise NetlistError(f"clock net {net} is driven by {cell} {instance}")
    return net, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--skip-spares", action="store_true",
                        help="leave out spare cells, whose clocks are tied")
    args = parser.parse_args()

    inputs, cells = read_netlist(args.netlist)

    drivers = {}
    for cell, instance, pins in cells:
        for pin in ("GCLK", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (cell, instance, pins)

    registers = collections.Counter()
    gated = collections.Counter()
    gate_count = collections.Counter()
    unit_registers = collections.Counter()
    unit_gated = collections.Counter()
    unit_gates = collections.Counter()

    for cell, instance, pins in cells:
        if args.skip_spares and instance.startswith("spare_"):
            continue
        if REGISTER_CELL.match(cell):
            clock, gates = trace(pins["CLK"], drivers, inputs)
            registers[clock] += 1
            unit_registers[unit_of(instance)] += 1
            if gates:
                gated[clock] += 1
                unit_gated[unit_of(instance)] += 1
        elif GATE_CELL.match(cell):
            clock, _ = trace(pins["CLK"], drivers, inputs)
            gate_count[clock] += 1
            unit_gates[unit_of(instance)] += 1

    if not registers:
        raise NetlistError(f"no registers in {args.netlist}")

    # Tables
    print(f"{'clock':10s} {'gates':>6s} {'gated':>8s} {'registers':>10s}")
    for clock in sorted(registers):
        print(f"{clock:10s} {gate_count[clock]:6d} {gated[clock]:8d} {registers[clock]:10d}")
    print(f"{'all':10s} {sum(gate_count.values()):6d} {sum(gated.values()):8d} {sum(registers.values()):10d}")
    print()
    print(f"{'unit':10s} {'gates':>6s} {'gated':>8s} {'registers':>10s}")
    for unit in UNITS + ["top"]:
        print(f"{unit:10s} {unit_gates[unit]:6d} {unit_gated[unit]:8d} {unit_registers[unit]:10d}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, KeyError, OSError) as error:
        print(f"clock_gates: {error}")
        sys.exit(1)
