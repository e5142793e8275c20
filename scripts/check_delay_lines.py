#!/usr/bin/env python3
# ==============================================================================
# check_delay_lines.py : delay segments of the layout against synthesis
# ==============================================================================

import argparse
import math
import re
import sys

SEGMENT = re.compile(r"^(.*(?:^|\.)u_\w*delay\w*(?:\..*)?)\.u_(?:stage|level)\[")
CELLS = {"sg13g2_buf_1", "sg13g2_mux2_1", "sg13g2_mux4_1"}
OUTPUT_PINS = {"X", "Y"}
RADIUS_UM = 10.0
FENCE_FILL = 0.5


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_areas(paths):
    areas, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    """Masters and pin nets of every instance of a flat netlist."""
    cells = {}
    for statement in open(path).read().split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s*|[^()]*?)\s*\)", match.group(3))
                if net.strip()}
        cells[plain(match.group(2))] = (match.group(1), None, pins)
    return cells


def read_def(path):
    """Masters, places in um and pin nets of every component of a DEF."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                place = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)
        cells[plain(words[1])] = (words[2], place, {})
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            name = plain(inst)
            if name in cells:
                cells[name][2][pin] = plain(words[1])
    return cells


# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------

def segments(cells):
    found = {}
    for name in cells:
        match = SEGMENT.match(name)
        if match:
            found.setdefault(match.group(1), []).append(name)
    return found


def wiring(cells, members):
    """For each input pin of a segment, the segment pin that drives it, or 'outside'."""
    drivers = {}
    for name in members:
        for pin, net in cells[name][2].items():
            if pin in OUTPUT_PINS:
                drivers[net] = f"{name}/{pin}"
    return {f"{name}/{pin}": drivers.get(net, "outside")
            for name in members for pin, net in cells[name][2].items() if pin not in OUTPUT_PINS}


def check(report, segment, netlist, layout, netlist_members, layout_members, areas):
    wanted = {name: netlist[name][0] for name in netlist_members}
    built = {name: layout[name][0] for name in layout_members}
    changed = sorted(set(wanted.items()) ^ set(built.items()))
    report(not changed and set(wanted.values()) <= CELLS, "cells",
           f"{segment}: {len(built)} of {len(wanted)} cells as synthesized"
           + (f", differs at {changed[0][0]} ({changed[0][1]})" if changed else ""))

    moved = sorted(pin for pin, driver in wiring(netlist, netlist_members).items()
                   if wiring(layout, layout_members).get(pin) != driver)
    report(not moved, "wiring", f"{segment}: inner wiring " + (f"differs at {moved[0]}" if moved else "as synthesized"))

    places = [layout[name][1] for name in layout_members if layout[name][1]]
    if len(places) != len(layout_members) or not places:
        report(False, "spread", f"{segment}: {len(layout_members) - len(places)} cells unplaced")
        return
    # A larger segment may spread as far as the side of a square that holds
    # its cells at the placement fence's fill
    area = sum(areas[layout[name][0]] for name in layout_members)
    limit = max(RADIUS_UM, math.sqrt(area / FENCE_FILL))
    centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    radius = max(math.hypot(x - centre[0], y - centre[1]) for x, y in places)
    report(radius <= limit, "spread", f"{segment}: cells within {radius:.1f} um of their centre, "
           f"limit {limit:.1f} um")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds each delay segment to its synthesized cells.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    args = parser.parse_args()

    failed = 0

    def report(good, item, text):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'} {item}: {text}")
        failed += not good

    try:
        areas = read_lef_areas(args.lef)
        netlist = read_netlist(args.netlist)
        layout = read_def(args.layout)
        wanted = segments(netlist)
        built = segments(layout)
        report(bool(wanted) and set(wanted) == set(built), "segments",
               f"{len(built)} in the layout, {len(wanted)} synthesized")
        for segment in sorted(wanted):
            check(report, segment, netlist, layout, wanted[segment], built.get(segment, []), areas)
    except (OSError, AttributeError, ValueError, IndexError, KeyError) as error:
        report(False, "check", f"could not run: {type(error).__name__} {error}")

    print(f"{'FAIL' if failed else 'PASS'} delay lines: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
