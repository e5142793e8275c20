#!/usr/bin/env python3
# =============================================================================
# eco_spares.py : map a metal-only ECO onto the released spare cells
# =============================================================================
#
# Reads the released netlist and placement, the hook table and the ECO logic
# netlist, assigns every ECO cell to a spare cell of the same master near the
# pins it connects, and writes the edit script for the routed database, the
# map of ECO cells to spares and a report.

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_nets import Netlist  # noqa: E402

CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE_CELLS = re.compile(r"sg13g2_(s?lgcp)_\d+$")
FLOP_MASTER = "sg13g2_dfrbpq_1"
BUFFER_MASTER = "sg13g2_buf_2"
ANCHOR_WEIGHT = 6
HINT_WEIGHT = 12
REPEAT_DISTANCE = 250.0
MAX_FANOUT = 8
BUFFER_RESERVE = 6
LEAF_DISTANCE = 120.0


# =============================================================================
# Released layout
# =============================================================================

def read_def(path):
    """Instance places (um, lower left) and port places."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"): text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ [A-Z_]+(?: [A-Z_]+)?)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    ports = {}
    section = text[text.index("\nPINS"): text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if match:
            ports[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def least_cost_assignment(cost):
    """Rows to distinct columns at the least total cost (rows <= columns)."""
    rows = len(cost)
    columns = len(cost[0]) if rows else 0
    if rows > columns:
        raise ValueError("more rows than columns")
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# =============================================================================
# ECO logic netlist
# =============================================================================

def read_logic(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    assigns = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        assigns[left.lstrip("\\")] = right.lstrip("\\")
    cells = {}
    for master, name, pins in re.findall(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            connections[pin] = net.strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, connections)
    return ports, assigns, cells


# =============================================================================
# Hook table
# =============================================================================

def read_hooks(path):
    hooks = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 4 or words[0] not in ("input", "output", "clock", "reset", "place"):
            raise SystemExit(f"eco_spares: {path}:{number}: cannot read '{line}'")
        hooks.append({"direction": words[0], "port": words[1], "how": words[2], "what": words[3:], "line": number})
    return hooks


class Design:
    def __init__(self, netlist, places, ports):
        self.netlist = netlist
        self.places = places
        self.ports = ports
        self.registers = {}
        for name, (master, pins) in netlist.cells.items():
            if "Q" in pins and not netlist.combinational(name):
                self.registers[name.split("$")[0]] = name

    def register(self, name):
        if name not in self.registers:
            raise SystemExit(f"eco_spares: no register {name} in the released netlist")
        return self.registers[name]

    def place(self, cell):
        if cell not in self.places:
            raise SystemExit(f"eco_spares: {cell} has no place")
        x, y, _ = self.places[cell]
        return (x + 1.0, y + 1.9)

    def net_driver_place(self, net):
        if net in self.netlist.driver:
            return self.place(self.netlist.driver[net][0])
        if net in self.ports:
            return self.ports[net]
        raise SystemExit(f"eco_spares: net {net} has no driver")

    def functional_loads(self, net):
        return [(cell, pin) for cell, pin in self.netlist.loads.get(net, []) if pin not in ("SCD", "SCE")]


# =============================================================================
# Clock and reset donors
# =============================================================================

def clock_leaves(design, root, upper=False):
    """Leaf nets of a clock tree with no clock gate between them and the
    root, as places of their sinks; with upper, also the nets of the buffer
    level just above the leaves, as places of their loads."""
    netlist = design.netlist
    leaves = {}
    above = {}
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = []
        buffers = []
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.cells[cell][0]
            if CLOCK_CELLS.match(master) and pin == "A":
                buffers.append(cell)
                for out_pin in ("X", "Y"):
                    if out_pin in netlist.cells[cell][1]:
                        stack.append(netlist.cells[cell][1][out_pin])
            elif GATE_CELLS.match(master):
                continue
            elif pin == "CLK":
                sinks.append(cell)
        if sinks:
            leaves[net] = [design.place(cell) for cell in sinks]
        elif buffers:
            above[net] = buffers
    if upper:
        for net, buffers in above.items():
            outputs = [netlist.cells[cell][1].get("X") or netlist.cells[cell][1].get("Y") for cell in buffers]
            if outputs and all(output in leaves for output in outputs):
                leaves[net] = [design.place(cell) for cell in buffers]
    return leaves


def reset_nets(design, register):
    """Nets that carry a reset synchroniser's output, after its test-mode
    bypass, to RESET_B pins and on through buffers, as places of their loads."""
    netlist = design.netlist
    source = netlist.cells[design.register(register)][1]["Q"]
    nets = {}
    stack = [(source, False)]
    seen = set()
    while stack:
        net, bypassed = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if pin == "RESET_B" and bypassed:
                nets.setdefault(net, []).append(design.place(cell))
            elif master.startswith("sg13g2_buf") and pin == "A":
                if bypassed:
                    nets.setdefault(net, []).append(design.place(cell))
                stack.append((pins["X"], bypassed))
            elif master.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                # Test-mode bypass of the synchroniser
                stack.append((pins["X"], True))
    return nets


# =============================================================================
# Mapping
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="released netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="released placement")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hooks", required=True)
    parser.add_argument("--logic", required=True, help="ECO logic mapped onto the spare masters")
    parser.add_argument("--prefix", default="eco2_", help="prefix of new net names")
    parser.add_argument("--crossings", help="constraints that name the synchronisers' first stages")
    parser.add_argument("--crossing-cells", default=r"toggle_stage1\[", help="ECO cells that they name")
    parser.add_argument("--crossing-sources", help="sign-off settings that name the crossings' sources")
    parser.add_argument("--source-cells", default=r"rck_toggle\[", help="ECO cells that they name")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    places, ports = read_def(args.def_file)
    design = Design(netlist, places, ports)
    logic_ports, assigns, logic_cells = read_logic(args.logic)
    hooks = read_hooks(args.hooks)

    # Port nets of the logic netlist: an assign joins an output to an inner net
    port_of_net = {}
    for port in logic_ports:
        port_of_net[port] = port
    for left, right in assigns.items():
        if left in logic_ports and right not in logic_ports:
            port_of_net[right] = left
        elif left in logic_ports and right in logic_ports:
            raise SystemExit(f"eco_spares: {left} is {right}; the logic must keep its ports apart")

    # --------------------------------------------------------------------------
    # Hooks
    # --------------------------------------------------------------------------

    released = {}      # logic input port -> released net, or a list to pick from
    anchors = {}       # logic port -> released places it must reach
    edits = []         # released pins and drivers that change
    clock_roots = {}
    reset_sources = {}
    hints = []
    for hook in hooks:
        port, how, what = hook["port"], hook["how"], hook["what"]
        if hook["direction"] == "place":
            if how != "near" or what[0] not in places:
                raise SystemExit(f"eco_spares: line {hook['line']}: place PATTERN near CELL, with a placed cell")
            pattern = re.compile(re.escape(port).replace(r"\*", ".*"))
            weight = float(what[1]) if len(what) > 1 else 1.0
            hints.append((pattern, design.place(what[0]), hook["line"], weight))
            continue
        if port not in logic_ports:
            raise SystemExit(f"eco_spares: line {hook['line']}: the logic has no port {port}")
        if hook["direction"] == "clock":
            if how != "root":
                raise SystemExit(f"eco_spares: line {hook['line']}: a clock is found from its root")
            clock_roots[port] = what[0]
            continue
        if hook["direction"] == "reset":
            if how != "sync":
                raise SystemExit(f"eco_spares: line {hook['line']}: a reset is found from its synchroniser")
            reset_sources[port] = what[0]
            continue
        if hook["direction"] == "input":
            if logic_ports[port] != "input":
                raise SystemExit(f"eco_spares: {port} is not an input of the logic")
            if how == "q":
                net = netlist.cells[design.register(what[0])][1]["Q"]
                released[port] = [net]
            elif how == "d":
                net = netlist.cells[design.register(what[0])][1]["D"]
                released[port] = [net]
            elif how == "pin":
                cell, pin = what
                if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
                    raise SystemExit(f"eco_spares: no pin {cell} {pin} in the released netlist")
                released[port] = [netlist.cells[cell][1][pin]]
            elif how == "net":
                for net in what:
                    if net not in netlist.driver:
                        raise SystemExit(f"eco_spares: no released net {net}")
                released[port] = list(what)
            else:
                raise SystemExit(f"eco_spares: line {hook['line']}: unknown input kind {how}")
            anchors[port] = [design.net_driver_place(net) for net in released[port]]
            continue
        if logic_ports[port] != "output":
            raise SystemExit(f"eco_spares: {port} is not an output of the logic")
        if how == "d":
            cell = design.register(what[0])
            edits.append(("reconnect", cell, "D", port))
            anchors[port] = [design.place(cell)]
        elif how == "pin":
            cell, pin = what
            if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
                raise SystemExit(f"eco_spares: no pin {cell} {pin} in the released netlist")
            edits.append(("reconnect", cell, pin, port))
            anchors[port] = [design.place(cell)]
        elif how == "root":
            net = what[0]
            driver = netlist.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_spares: no driver of {net}")
            edits.append(("takeover", net, driver[0], driver[1], port))
            anchors[port] = [design.place(cell) for cell, pin in netlist.loads.get(net, [])]
        elif how == "loads":
            source = netlist.cells[design.register(what[0])][1]["Q"]
            patterns = what[1:] or ["*"]
            moved = []
            # A buffer that also feeds a scan input stays on the released net,
            # and its functional loads move instead, so the chains keep their data
            loads = list(design.functional_loads(source))
            expanded = []
            while loads:
                cell, pin = loads.pop()
                master, pins = netlist.cells[cell]
                out = pins.get("X") or pins.get("Y")
                if out and any(p == "SCD" for c, p in netlist.loads.get(out, [])):
                    if not master.startswith("sg13g2_buf"):
                        raise SystemExit(f"eco_spares: {cell} inverts {source} into a scan input")
                    loads += design.functional_loads(out)
                    continue
                expanded.append((cell, pin))
            for cell, pin in expanded:
                if netlist.combinational(cell):
                    reached = netlist.fanout_registers(netlist.cells[cell][1][
                        next(p for p in netlist.functions[netlist.cells[cell][0]])])
                else:
                    reached = {cell}
                if not reached:
                    raise SystemExit(f"eco_spares: load {cell} of {source} reaches no register")
                hits = [any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), r)
                            for p in patterns) for r in reached]
                if all(hits):
                    moved.append((cell, pin))
                elif any(hits):
                    raise SystemExit(f"eco_spares: load {cell} of {source} reaches registers on both sides")
            if not moved:
                raise SystemExit(f"eco_spares: line {hook['line']}: no load of {source} matches")
            for cell, pin in moved:
                edits.append(("reconnect", cell, pin, port))
            anchors[port] = [design.place(cell) for cell, pin in moved]
        else:
            raise SystemExit(f"eco_spares: line {hook['line']}: unknown output kind {how}")

    for port, direction in logic_ports.items():
        if port in clock_roots or port in reset_sources:
            continue
        if port not in anchors:
            raise SystemExit(f"eco_spares: the hook table does not place port {port}")

    # --------------------------------------------------------------------------
    # Placement estimate
    # --------------------------------------------------------------------------

    # Nets of the logic: which cells and which anchors each joins
    members = {}
    for name, (master, pins) in logic_cells.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append(name)

    # A clock whose sinks lie together (a lane's rck) holds its flops near
    # them, so that the new leaf wire stays short; clk_core reaches everywhere
    leaves = {port: clock_leaves(design, root) for port, root in clock_roots.items()}
    for port, found in leaves.items():
        sinks = [point for points in found.values() for point in points]
        if not sinks:
            raise SystemExit(f"eco_spares: no leaf found for {port}")
        middle = centroid(sinks)
        spread = sum(distance(point, middle) for point in sinks) / len(sinks)
        if spread < 300.0:
            anchors[port] = [middle] * 4

    # Each net pulls a cell towards the mean of its released pins and other
    # cells; a net with released pins pulls ANCHOR_WEIGHT times harder, so
    # that a gate next to a released pin stays beside it and the ECO's own
    # nets take the distance
    def net_pull(name, net):
        port = port_of_net.get(net)
        if port in reset_sources:
            return None
        points = list(anchors.get(port, []))
        if port in clock_roots and not points:
            return None
        weight = ANCHOR_WEIGHT if points else 1.0
        points += [where[other] for other in members.get(net, []) if other != name]
        if not points:
            return None
        return centroid(points), weight

    # A flop named by a place line is held near its cell
    hinted = {}
    hint_weight = {}
    for pattern, point, line, weight in hints:
        matched = [name for name in logic_cells if logic_cells[name][0] == FLOP_MASTER and pattern.fullmatch(name)]
        if not matched:
            raise SystemExit(f"eco_spares: line {line}: no ECO flop matches")
        for name in matched:
            if name not in hinted:
                hinted[name] = point
                hint_weight[name] = weight

    def relax(names, rounds):
        nonlocal where
        for _ in range(rounds):
            moved = dict(where)
            for name in names:
                pulls = [net_pull(name, net) for pin, net in logic_cells[name][1].items()]
                pulls = [pull for pull in pulls if pull]
                if name in hinted:
                    pulls.append((hinted[name], HINT_WEIGHT))
                if pulls:
                    total = sum(weight for point, weight in pulls)
                    moved[name] = (sum(point[0] * weight for point, weight in pulls) / total,
                                   sum(point[1] * weight for point, weight in pulls) / total)
            where = moved

    fallback = centroid([p for a in anchors.values() for p in a])
    where = {name: fallback for name in logic_cells}
    relax(list(logic_cells), 40)

    # --------------------------------------------------------------------------
    # Assignment to spares
    # --------------------------------------------------------------------------

    spares = {}
    for name, (x, y, master) in places.items():
        if name.startswith("spare_") and master != "sg13g2_tielo":
            spares.setdefault(master, []).append((name, (x + 1.0, y + 1.9)))
    need = {}
    for name, (master, pins) in logic_cells.items():
        need[master] = need.get(master, 0) + 1
    for master, count in sorted(need.items()):
        have = len(spares.get(master, []))
        print(f"eco_spares: {master}: {count} needed, {have} spare")
        if count > have:
            raise SystemExit(f"eco_spares: not enough spare {master}")

    spare_place = {spare: point for master in spares for spare, point in spares[master]}
    taken = set()
    assignment = {}

    def assign(names):
        remaining = list(names)
        while remaining:
            best = None
            for name in remaining:
                master = logic_cells[name][0]
                costs = sorted((distance(where[name], point), spare) for spare, point in spares[master]
                               if spare not in taken)
                regret = costs[1][0] - costs[0][0] if len(costs) > 1 else 1e9
                if best is None or -regret < best[0]:
                    best = (-regret, name, costs[0][1])
            _, name, spare = best
            assignment[name] = spare
            taken.add(spare)
            remaining.remove(name)

    # A gate that drives a released pin or takes a released pin's net is
    # placed first, on the free spare of its master nearest that pin, since
    # its wire to the pin adds to a released path
    def hook_point(name):
        points = []
        for pin, net in logic_cells[name][1].items():
            port = port_of_net.get(net)
            if port in anchors and port not in clock_roots:
                points += anchors[port]
        return centroid(points) if points else None

    gates = sorted(name for name in logic_cells if logic_cells[name][0] != FLOP_MASTER)
    pinned = sorted((name for name in gates if hook_point(name)), key=lambda name: name)
    for name in pinned:
        master = logic_cells[name][0]
        point = hook_point(name)
        spare = min((distance(place, point), spare) for spare, place in spares[master] if spare not in taken)[1]
        assignment[name] = spare
        taken.add(spare)
        where[name] = spare_place[spare]

    # Flops next, since each cluster has one: all flops at once at the least
    # total distance, each from its place line's cell (weighted by the line)
    # or else from its estimate
    def assign_least(names):
        for master in sorted({logic_cells[name][0] for name in names}):
            rows = [name for name in names if logic_cells[name][0] == master]
            free = [spare for spare, point in spares[master] if spare not in taken]
            cost = []
            for name in rows:
                target = hinted.get(name, where[name])
                weight = hint_weight.get(name, 1.0)
                cost.append([weight * distance(spare_place[spare], target) for spare in free])
            for name, column in zip(rows, least_cost_assignment(cost)):
                assignment[name] = free[column]
                taken.add(free[column])

    flops = sorted(name for name in logic_cells if logic_cells[name][0] == FLOP_MASTER)
    assign_least(flops)
    for name in flops:
        where[name] = spare_place[assignment[name]]

    # The other gates settle between the flops and the pinned gates, and
    # take their spares at the least total distance, master by master
    rest = [name for name in gates if name not in assignment]
    relax(rest, 40)
    assign_least(rest)

    # --------------------------------------------------------------------------
    # Repeaters
    # --------------------------------------------------------------------------

    # A spare buffer near the far loads takes every load of an ECO net that
    # lies more than REPEAT_DISTANCE from the net's driver, since the spare
    # gates are the weakest of the kit
    edit_net = {}
    released_loads = {}
    for index, edit in enumerate(edits):
        if edit[0] == "reconnect":
            released_loads.setdefault(edit[3], []).append(index)
    repeaters = 0
    skipped = 0
    # The longest nets take the buffers first; a few stay for fan-out
    def reach(net):
        drivers = [name for name in members[net] if logic_cells[name][1].get("X") == net or logic_cells[name][1].get("Y") == net
                   or logic_cells[name][1].get("Q") == net]
        if len(drivers) != 1:
            return 0.0
        start = spare_place[assignment[drivers[0]]]
        points = [spare_place[assignment[name]] for name in members[net] if name != drivers[0]]
        port = port_of_net.get(net)
        points += [design.place(edits[index][1]) for index in released_loads.get(port, [])]
        return max((distance(point, start) for point in points), default=0.0)
    for net in sorted(members, key=lambda net: -reach(net)):
        drivers = [name for name in members[net]
                   if any(pins[pin] == net for pin in ([p for p in netlist.functions.get(logic_cells[name][0], {})] or ["Q"])
                          for pins in [logic_cells[name][1]] if pin in pins)]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        start = spare_place[assignment[driver]]
        port = port_of_net.get(net)
        far_cells = []
        for name in members[net]:
            if name == driver:
                continue
            for pin, other in logic_cells[name][1].items():
                if other == net and distance(spare_place[assignment[name]], start) > REPEAT_DISTANCE:
                    far_cells.append((name, pin))
        far_edits = [index for index in released_loads.get(port, [])
                     if distance(design.place(edits[index][1]), start) > REPEAT_DISTANCE]
        if not far_cells and not far_edits:
            continue
        # Far loads are grouped by place, farthest first, and each group within
        # REPEAT_DISTANCE of its first load takes a buffer near it
        loads = [(spare_place[assignment[name]], ("cell", name, pin)) for name, pin in far_cells] + \
                [(design.place(edits[index][1]), ("edit", index)) for index in far_edits]
        loads.sort(key=lambda load: -distance(load[0], start))
        while loads:
            first = loads[0][0]
            group = [load for load in loads if distance(load[0], first) <= REPEAT_DISTANCE]
            loads = [load for load in loads if distance(load[0], first) > REPEAT_DISTANCE]
            middle = centroid([point for point, _ in group])
            free = sorted((distance(point, middle), spare) for spare, point in spares[BUFFER_MASTER]
                          if spare not in taken)
            if len(free) <= BUFFER_RESERVE or free[0][0] > REPEAT_DISTANCE / 2:
                skipped += 1
                continue
            spare = free[0][1]
            name = f"repeat_{repeaters}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
            far_net = f"{net}_far{repeaters}"
            logic_cells[name] = (BUFFER_MASTER, {"A": net, "X": far_net})
            assignment[name] = spare
            taken.add(spare)
            members[net].append(name)
            members[far_net] = [name]
            for _, load in group:
                if load[0] == "cell":
                    _, cell, pin = load
                    logic_cells[cell][1][pin] = far_net
                    members[far_net].append(cell)
                    members[net] = [member for member in members[net]
                                    if member != cell or any(other == net for other in logic_cells[cell][1].values())]
                else:
                    edit_net[load[1]] = far_net
            repeaters += 1

    # A spare buffer takes the loads of an ECO net beyond the fan-out limit,
    # the farthest from the driver first
    def driver_of(net):
        for name in members.get(net, []):
            master, pins = logic_cells[name]
            outs = [pin for pin in netlist.functions.get(master, {})] or ["Q"]
            if any(pins.get(pin) == net for pin in outs):
                return name
        return None

    splits = 0
    for net in sorted(members):
        driver = driver_of(net)
        if driver is None:
            continue
        port = port_of_net.get(net)
        sinks = [(name, pin) for name in members[net] if name != driver
                 for pin, other in logic_cells[name][1].items() if other == net]
        released_sinks = list(released_loads.get(port, [])) if port else []
        while len(sinks) + len([i for i in released_sinks if edit_net.get(i, net) == net]) > MAX_FANOUT:
            start = spare_place[assignment[driver]]
            sinks.sort(key=lambda sink: -distance(spare_place[assignment[sink[0]]], start))
            group = sinks[:MAX_FANOUT - 1]
            sinks = sinks[MAX_FANOUT - 1:]
            middle = centroid([spare_place[assignment[name]] for name, pin in group])
            free = sorted((distance(point, middle), spare) for spare, point in spares[BUFFER_MASTER]
                          if spare not in taken)
            if not free:
                raise SystemExit("eco_spares: no spare buffer left to split a net")
            name = f"split_{splits}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
            branch = f"{net}_split{splits}"
            logic_cells[name] = (BUFFER_MASTER, {"A": net, "X": branch})
            assignment[name] = free[0][1]
            taken.add(free[0][1])
            members[net] = [member for member in members[net] if member not in {n for n, p in group}] + [name]
            members[branch] = [name]
            for cell, pin in group:
                logic_cells[cell][1][pin] = branch
                members[branch].append(cell)
            sinks.append((name, "A"))
            splits += 1
    print(f"eco_spares: {repeaters} repeaters ({skipped} nets left without one), {splits} buffers for fan-out")


    # --------------------------------------------------------------------------
    # Nets
    # --------------------------------------------------------------------------

    # Released nets keep to the fan-out limit: a clock leaf, a reset net or
    # a copy of an input net is taken only while it has room for one more load
    fanout = {net: len(loads) for net, loads in netlist.loads.items()}
    for index, edit in enumerate(edits):
        if edit[0] == "reconnect":
            _, cell, pin, port = edit
            fanout[netlist.cells[cell][1][pin]] -= 1

    def take(net):
        fanout[net] = fanout.get(net, 0) + 1
        return net

    def released_net(port, near):
        choices = [net for net in released[port] if fanout.get(net, 0) < MAX_FANOUT]
        if not choices:
            choices = released[port]
        return take(min(choices, key=lambda net: distance(design.net_driver_place(net), near)))

    resets = {port: reset_nets(design, register) for port, register in reset_sources.items()}
    # Flops take the clock leaf nearest them that has room; where the nearest
    # such leaf is far, the buffer level above the leaves serves instead,
    # whose sinks see the clock one buffer earlier
    upper_leaves = {port: clock_leaves(design, root, upper=True) for port, root in clock_roots.items()}
    for port, found in list(leaves.items()) + list(resets.items()):
        if not found:
            raise SystemExit(f"eco_spares: no net found for {port}")

    def nearest_net_or_none(candidates, near):
        room = [net for net in candidates if fanout.get(net, 0) < MAX_FANOUT]
        if not room:
            return None
        return min(room, key=lambda net: min(distance(point, near) for point in candidates[net]))

    def nearest_net(candidates, near):
        room = [net for net in candidates if fanout.get(net, 0) < MAX_FANOUT]
        if not room:
            raise SystemExit("eco_spares: no clock leaf or reset net has room for another load")
        return take(min(room, key=lambda net: min(distance(point, near) for point in candidates[net])))

    # Logic nets that are released nets need no new net. A takeover drives a
    # released net from the logic's output in place of its released driver.
    takeover_net = {edit[4]: edit[1] for edit in edits if edit[0] == "takeover"}
    net_name = {}
    created = set()
    for net in members:
        port = port_of_net.get(net)
        if port in released or port in clock_roots or port in reset_sources:
            continue
        if port in takeover_net:
            net_name[net] = takeover_net[port]
            continue
        net_name[net] = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", port if port else net)
        created.add(net_name[net])
    inner_of_port = {port: net for net, port in port_of_net.items() if net in members}
    for port, direction in logic_ports.items():
        if direction == "output" and port not in inner_of_port:
            raise SystemExit(f"eco_spares: output {port} is driven by no cell")

    lines = ["# Generated by scripts/eco_spares.py from the hook table and the ECO logic netlist"]
    for net in sorted(created):
        lines.append(f"eco_net {net}")
    for edit in edits:
        if edit[0] == "takeover":
            _, net, cell, pin, port = edit
            lines.append(f"eco_release {{{cell}}} {pin} {net}")
    mapping = []
    for name in sorted(logic_cells):
        master, pins = logic_cells[name]
        spare = assignment[name]
        here = spare_place[spare]
        connections = {}
        for pin, net in sorted(pins.items()):
            port = port_of_net.get(net)
            if port in clock_roots:
                leaf = nearest_net_or_none(leaves[port], here)
                if leaf is None or min(distance(point, here) for point in leaves[port][leaf]) > LEAF_DISTANCE:
                    leaf = nearest_net(upper_leaves[port], here)
                else:
                    take(leaf)
                connections[pin] = leaf
            elif port in reset_sources:
                connections[pin] = nearest_net(resets[port], here)
            elif port in released:
                connections[pin] = released_net(port, here)
            else:
                connections[pin] = net_name[net]
        lines.append(f"eco_spare {spare} {{{' '.join(f'{pin} {net}' for pin, net in connections.items())}}}")
        mapping.append({"cell": name, "master": master, "spare": spare, "x": round(here[0], 2),
                        "y": round(here[1], 2), "connections": connections})
    for index, edit in enumerate(edits):
        if edit[0] == "reconnect":
            _, cell, pin, port = edit
            target = net_name[edit_net[index]] if index in edit_net else net_name[inner_of_port[port]]
            lines.append(f"eco_reconnect {{{cell}}} {pin} {target}")
    takeovers = [edit for edit in edits if edit[0] == "takeover"]

    # No released net the change loads may exceed the limit, unless it did in
    # release 2.0 already
    touched_nets = {net for entry in mapping for net in entry["connections"].values() if net in netlist.loads}
    over = sorted(f"{net} {fanout[net]}" for net in touched_nets
                  if fanout[net] > MAX_FANOUT and fanout[net] > len(netlist.loads[net]))
    if over:
        raise SystemExit(f"eco_spares: released nets over the fan-out limit: {', '.join(over)}")

    # The constraints name the first stage of each rck synchroniser by its
    # spare; they must name exactly those of this map
    if args.crossings:
        expected = sorted(assignment[name] for name in logic_cells if re.match(args.crossing_cells, name))
        named = sorted(set(re.findall(r"\bspare_\w+", re.sub(r"#.*", "", open(args.crossings).read()))))
        if named != expected:
            raise SystemExit(f"eco_spares: {args.crossings} names {' '.join(named) or 'no spare'}, "
                             f"the map gives {' '.join(expected)}")
    if args.crossing_sources:
        expected = sorted(assignment[name] for name in logic_cells if re.match(args.source_cells, name))
        named = sorted(set(re.findall(r"\bspare_\w+", re.sub(r"#.*", "", open(args.crossing_sources).read()))))
        if named != expected:
            raise SystemExit(f"eco_spares: {args.crossing_sources} names {' '.join(named) or 'no spare'}, "
                             f"the map gives sources {' '.join(expected)}")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    used = {}
    for entry in mapping:
        region = entry["spare"].split("_")[1]
        used.setdefault(region, {}).setdefault(entry["master"], 0)
        used[region][entry["master"]] += 1
    total = {}
    for master in spares:
        for spare, point in spares[master]:
            region = spare.split("_")[1]
            total.setdefault(region, {}).setdefault(master, 0)
            total[region][master] += 1
    longest = 0.0
    for entry in mapping:
        if entry["cell"] in where:
            longest = max(longest, distance(where[entry["cell"]], spare_place[entry["spare"]]))
    summary = {"cells": len(mapping), "used": used, "spares": total,
               "edits": {"reconnect": sum(1 for e in edits if e[0] == "reconnect"),
                         "takeover": len(takeovers)},
               "largest_move_from_estimate_um": round(longest, 1)}
    with open(args.map, "w") as handle:
        json.dump({"summary": summary, "cells": mapping}, handle, indent=1)
        handle.write("\n")
    print(f"eco_spares: {len(mapping)} cells on spares, {summary['edits']['reconnect']} released pins reconnected, "
          f"{len(takeovers)} released nets taken over")
    for region in sorted(total):
        print(f"eco_spares: {region}: " + ", ".join(
            f"{master.replace('sg13g2_', '')} {used.get(region, {}).get(master, 0)}/{count}"
            for master, count in sorted(total[region].items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
