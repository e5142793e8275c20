#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : power by kind and unit from sign-off runs
# =============================================================================

import argparse
import bisect
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

UNITS      = ["u_rpath", "u_sched", "u_launch", "u_scrub", "u_axi", "u_wpath", "u_regs"]
RESET_SYNC = "reset synchronisers"
SPARES     = "spare cells"
TOP        = "top-level"
UNIT_ORDER = UNITS + [RESET_SYNC, SPARES, TOP]

# Clock pin energies are read from Liberty at this input slew, in ns
CLOCK_SLEW_NS = 0.1

# A clock cell belongs to a unit when this share of its sinks lies in it
UNIT_SHARE = 0.9

# Sums against sign-off, and the sustained-read reductions of release 2.2
TOLERANCE    = 0.01
TARGET_POWER = 0.10
TARGET_CLOCK = 0.15


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.\-+\[\]!*&|^\'/]+|[(){}:;,]|\\\n|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index + 2) if ";" in tokens[index + 2:index + 8] else index + 3
            stack[-1].attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            args = [arg.strip('"') for arg in tokens[index + 2:close] if arg != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attrs.setdefault(token, args)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        index += 1
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).replace('"', " ").strip()) if value]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.outputs = set()
        self.inputs = set()
        self.clock_pins = set()
        self.functions = {}
        self.clock_power = defaultdict(list)
        self.is_sequential = bool(group.find("ff") or group.find("latch") or group.find("ff_bank"))
        self.is_gate = "clock_gating_integrated_cell" in group.attrs
        self.is_macro = False
        for pin in group.find("pin") + group.find("bus"):
            name = pin.args[0]
            direction = pin.attrs.get("direction", "")
            if direction == "output":
                self.outputs.add(name)
                if "function" in pin.attrs:
                    self.functions[name] = pin.attrs["function"]
            elif direction == "input":
                self.inputs.add(name)
            if pin.attrs.get("clock") == "true":
                self.clock_pins.add(name)
            for power in pin.find("internal_power"):
                if power.attrs.get("related_pin", name) not in (name, ""):
                    continue
                energies = []
                for edge in ("rise_power", "fall_power"):
                    table = power.find(edge)
                    energies.append(table_value(table[0]) if table else 0.0)
                self.clock_power[name].append((power.attrs.get("when", ""), energies))
        if self.is_gate:
            self.is_sequential = False

    def kind(self):
        if self.is_macro:
            return "macro"
        if self.is_gate:
            return "gate"
        if self.is_sequential:
            return "flop"
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            function = next(iter(self.functions.values()), "").replace(" ", "")
            if function in self.inputs:
                return "buffer"
            if function.lstrip("!").strip("()") in self.inputs and function.startswith("!"):
                return "inverter"
        return "logic"


def table_value(table):
    values = numbers(table.attrs.get("values", ["0"]))
    index = table.attrs.get("index_1")
    if not index or len(values) == 1:
        return values[0]
    points = numbers(index)
    row = values[:len(points)]
    where = bisect.bisect_left(points, CLOCK_SLEW_NS)
    where = min(max(where, 1), len(points) - 1)
    low, high = points[where - 1], points[where]
    share = (CLOCK_SLEW_NS - low) / (high - low)
    return row[where - 1] + share * (row[where] - row[where - 1])


def read_cells(paths, macro_paths):
    cells = {}
    for path in paths:
        for group in read_liberty(path).children:
            if group.kind == "library":
                for cell_group in group.find("cell"):
                    cell = Cell(cell_group)
                    cell.is_macro = path in macro_paths
                    cells[cell.name] = cell
    return cells


# -----------------------------------------------------------------------------
# When conditions, with the pins taken as independent
# -----------------------------------------------------------------------------

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!()*&|+^'01])")


def probability(when, duty):
    tokens = WHEN_TOKEN.findall(when)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            value = 1.0 - atom()
        elif token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"when '{when}': no closing parenthesis")
        elif token in ("0", "1"):
            value = float(token)
        else:
            if token not in duty:
                raise Failure(f"when '{when}': no activity for pin {token}")
            value = duty[token]
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = atom()
        while peek() in ("*", "&") or (peek() not in (None, ")", "|", "+", "^")):
            if peek() in ("*", "&"):
                take()
            value *= atom()
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    if not tokens:
        return 1.0
    value = either()
    if position[0] != len(tokens):
        raise Failure(f"when '{when}': cannot read past {tokens[position[0]]}")
    return value


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
        tokens = VERILOG_TOKEN.findall(text)
        self.cells = {}
        self.pins = {}
        self.ports = set()
        self.loads = defaultdict(list)
        self.driver = {}
        alias = {}
        index = 0
        skip = {"module", "input", "output", "inout", "wire", "endmodule", "supply0", "supply1"}
        while index < len(tokens):
            token = tokens[index]
            if token in ("input", "output", "inout"):
                end = tokens.index(";", index)
                self.ports.update(plain(name) for name in tokens[index + 1:end]
                                  if name not in (",", "[", "]", ":") and not name.isdigit())
                index = end + 1
            elif token == "assign":
                end = tokens.index(";", index)
                statement = tokens[index + 1:end]
                if "=" not in statement:
                    raise Failure(f"{path}: cannot read assign {' '.join(statement)}")
                equal = statement.index("=")
                left, right = statement[:equal], statement[equal + 1:]
                if len(left) == 1 and len(right) == 1:
                    alias[plain(left[0])] = plain(right[0])
                index = end + 1
            elif token in skip:
                index = tokens.index(";", index) + 1 if token != "endmodule" else index + 1
            elif index + 2 < len(tokens) and tokens[index + 2] == "(" and token not in ("(", ")", ";"):
                cell, name = token, plain(tokens[index + 1])
                end = tokens.index(";", index)
                self.cells[name] = cell
                self.pins[name] = self.connections(tokens[index + 3:end - 1], path, name)
                index = end + 1
            else:
                raise Failure(f"{path}: cannot read the netlist at '{' '.join(tokens[index:index + 6])}'")

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, connections in self.pins.items():
            cell = cells.get(self.cells[name])
            for pin, nets in connections.items():
                for bit, net in enumerate(nets):
                    net = resolve(net)
                    nets[bit] = net
                    if cell is None:
                        continue
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, pin))
        self.alias = {net: resolve(net) for net in alias}

    @staticmethod
    def connections(tokens, path, name):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise Failure(f"{path}: cannot read the pins of {name}")
            pin = tokens[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            expression = tokens[index + 3:end - 1]
            nets = []
            position = 0
            while position < len(expression):
                token = expression[position]
                if token in ("{", "}", ","):
                    position += 1
                    continue
                if position + 1 < len(expression) and expression[position + 1] == "[":
                    nets.append(f"{plain(token)}[{expression[position + 2]}]")
                    position += 4
                    continue
                nets.append(plain(token))
                position += 1
            pins[pin] = nets
            index = end
        return pins


# -----------------------------------------------------------------------------
# Sign-off folders
# -----------------------------------------------------------------------------

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the figures of {path}: {error}")
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unknown header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: power out of range in '{line.strip()}'")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12) + 1e-15:
                raise Failure(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not power:
        raise Failure(f"{path} holds no instance")
    return power


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_groups(folder):
    path = os.path.join(folder, "power", "clocks.log")
    groups = defaultdict(set)
    roots = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["GROUP"] and len(fields) == 3:
                groups[fields[1]].add(fields[2])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                roots.append((fields[1], float(fields[2]) * 1e9))
    if not roots or not groups:
        raise Failure(f"{path} names no clock or group")
    return groups, roots


def read_libraries(folder):
    path = os.path.join(folder, "power", "power.tcl")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    found = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not found:
        raise Failure(f"{path} names no Liberty")
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    macros = [library for library in libraries if os.path.basename(library).startswith("macro")]
    return libraries, set(macros)


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.figures = read_report(folder)
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        self.groups, self.roots = read_groups(folder)
        self.libraries, self.macro_libraries = read_libraries(folder)
        self.span_ns = self.window()

    def window(self):
        # The power folder's own script gives no window, so the configuration it ran with does
        log = os.path.join(self.folder, "activity", "run.log.cmd")
        try:
            with open(log) as handle:
                command = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {log}: {error}")
        start = re.search(r"\+so_from_ns=(\S+)", command)
        end = re.search(r"\+so_to_ns=(\S+)", command)
        begin = float(start.group(1)) if start else 0.0
        finish = float(end.group(1)) if end else begin + self.figures["workload_ns"]
        if not 0 <= begin < finish:
            raise Failure(f"{log}: empty window {begin} to {finish} ns")
        if abs(finish - begin - self.figures["workload_ns"]) > 1.0:
            raise Failure(f"{log}: window {begin} to {finish} ns against workload_ns {self.figures['workload_ns']}")
        return begin, finish

    def seconds(self):
        return (self.span_ns[1] - self.span_ns[0]) * 1e-9


# -----------------------------------------------------------------------------
# Classification from the netlist
# -----------------------------------------------------------------------------

def unit_of_name(name):
    head = name.split(".", 1)[0]
    if head in UNITS:
        return head
    if "reset_sync" in name:
        return RESET_SYNC
    if name.startswith("spare_"):
        return SPARES
    return None


class Design:
    def __init__(self, netlist, cells, roots):
        self.netlist = netlist
        self.cells = cells
        self.kind = {}
        self.clock = {}
        self.gated = {}
        self.macro_clock = defaultdict(dict)
        self.shared = 0
        for name, cell in netlist.cells.items():
            library_cell = cells.get(cell)
            self.kind[name] = library_cell.kind() if library_cell else "physical"
        for root, _period in roots:
            self.trace(root)
        self.unit = self.units()

    def trace(self, root):
        net = self.netlist.alias.get(root, root)
        if net not in self.netlist.loads:
            raise Failure(f"clock {root} reaches no cell in the netlist")
        stack = [(net, False)]
        seen = set()
        while stack:
            net, gated = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.loads.get(net, []):
                cell = self.cells[self.netlist.cells[name]]
                kind = self.kind[name]
                if kind == "macro":
                    if pin in cell.clock_pins:
                        self.macro_clock[name][pin] = root
                    continue
                if kind == "flop":
                    if pin in cell.clock_pins:
                        self.claim(name, root, gated)
                    continue
                if kind == "gate":
                    if pin in cell.clock_pins or pin == "CLK":
                        self.claim(name, root, gated)
                        stack.extend((net_out, True) for net_out in self.outputs(name))
                    continue
                self.claim(name, root, gated)
                stack.extend((net_out, gated) for net_out in self.outputs(name))

    def claim(self, name, root, gated):
        if name in self.clock:
            if self.clock[name] != root:
                self.shared += 1
            self.gated[name] = self.gated[name] or gated
            return
        self.clock[name] = root
        self.gated[name] = gated

    def outputs(self, name):
        cell = self.cells[self.netlist.cells[name]]
        return [net for pin, nets in self.netlist.pins[name].items() if pin in cell.outputs for net in nets]

    def units(self):
        unit = {name: unit_of_name(name) for name in self.netlist.cells}

        # Clock cells go with the sinks below them
        below = {}

        def sinks(name, depth=0):
            if name in below:
                return below[name]
            counts = defaultdict(int)
            below[name] = counts
            if depth > 200:
                return counts
            for net in self.outputs(name):
                for load, _pin in self.netlist.loads.get(net, []):
                    if self.kind[load] in ("flop", "macro") or load not in self.clock:
                        counts[unit[load] or TOP] += 1
                    else:
                        for key, value in sinks(load, depth + 1).items():
                            counts[key] += value
            return counts

        for name in self.clock:
            if self.kind[name] in ("flop", "macro") or unit[name]:
                continue
            counts = sinks(name)
            total = sum(counts.values())
            best = max(counts, key=counts.get) if counts else TOP
            unit[name] = best if total and counts[best] >= UNIT_SHARE * total else TOP

        # Other cells that the flow added go with their loads, then their drivers
        for _ in range(20):
            changed = False
            for name in self.netlist.cells:
                if unit[name]:
                    continue
                votes = defaultdict(int)
                for net in self.outputs(name) if self.netlist.cells[name] in self.cells else []:
                    for load, _pin in self.netlist.loads.get(net, []):
                        if unit[load] and unit[load] != TOP:
                            votes[unit[load]] += 1
                if votes:
                    unit[name] = max(votes, key=votes.get)
                    changed = True
            if not changed:
                break
        for name in self.netlist.cells:
            if not unit[name]:
                driven = [self.netlist.driver.get(net) for nets in self.netlist.pins[name].values() for net in nets]
                owners = {unit[driver[0]] for driver in driven if driver and unit[driver[0]]}
                unit[name] = owners.pop() if len(owners) == 1 else TOP
        return unit


# -----------------------------------------------------------------------------
# Breakdown of one run
# -----------------------------------------------------------------------------

def pin_duty(run, instance, cell):
    duty = {}
    for pin in cell.inputs | cell.outputs:
        found = run.activity.get(f"{instance}.{pin}")
        if found:
            duty[pin] = found[1]
    return duty


def flop_clock_power(run, design, name):
    cell = design.cells[design.netlist.cells[name]]
    duty = pin_duty(run, name, cell)
    watts = 0.0
    for pin in cell.clock_pins:
        rate = run.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
        for when, (rise, fall) in cell.clock_power.get(pin, []):
            watts += probability(when, duty) * (rise + fall) * 0.5 * rate * 1e-12
    return watts


MACRO_OPERATIONS = [("read", "REN", "WEN"), ("write", "WEN", "REN")]


def macro_rows(run, design, name):
    cell = design.cells[design.netlist.cells[name]]
    duty = pin_duty(run, name, cell)
    _cell, internal, switching, leakage = run.instances[name]
    rows = []
    modelled = 0.0
    for port in sorted({pin[0] for pin in cell.clock_pins}):
        clock_pin = f"{port}_CLK"
        rate = run.activity.get(f"{name}.{clock_pin}", (0.0, 0.0))[0]
        edges = rate * run.seconds() / 2
        for operation, enable, other in MACRO_OPERATIONS:
            enable_pin, other_pin, select_pin = f"{port}_{enable}", f"{port}_{other}", f"{port}_MEN"
            if enable_pin not in duty or select_pin not in duty:
                continue
            accesses = min(duty[enable_pin], duty[select_pin]) * edges
            condition = f"{select_pin}&{enable_pin}&!{other_pin}"
            energy = 0.0
            signoff = 0.0
            for when, (rise, _fall) in cell.clock_power.get(clock_pin, []):
                normal = when.replace(" ", "")
                if sorted(normal.split("&")) == sorted(condition.split("&")):
                    energy = rise
                    signoff = probability(when, duty) * rise * rate / 2 * 1e-12
            if not energy:
                raise Failure(f"{cell.name}: no clock energy for {condition}")
            modelled += signoff
            counted = accesses * energy * 1e-12 / run.seconds()
            rows.append([port, operation, accesses, signoff, counted])
    rest = internal - modelled
    if rest < 0:
        for row in rows:
            row[3] *= internal / modelled
        rest = 0.0
    return rows, rest, switching, leakage


def lines_done(run):
    seconds = run.seconds()
    read = run.activity.get("axi_rlast", (0.0, 0.0))[0] * seconds / 2
    written = run.activity.get("axi_bvalid", (0.0, 0.0))[0] * seconds / 2
    return round(read), round(written)


def breakdown(run, design):
    table = defaultdict(float)
    units = defaultdict(float)
    checks = defaultdict(float)
    macros = {}
    flops = defaultdict(int)
    # Fill and antenna cells stand in the layout alone
    missing = [name for name in design.netlist.cells
               if design.kind[name] != "physical" and name not in run.instances]
    extra = [name for name in run.instances if name not in design.netlist.cells
             and (run.instances[name][0] not in design.cells or design.cells[run.instances[name][0]].outputs)]
    if missing or extra:
        raise Failure(f"{run.folder}: {len(missing)} cells of the netlist lack a power line "
                      f"and {len(extra)} lines name no cell of it ({(missing + extra)[:3]})")
    for name, (_cell, internal, switching, leakage) in run.instances.items():
        kind = design.kind.get(name, "physical")
        unit = design.unit.get(name, TOP)
        clock = design.clock.get(name)
        dynamic = internal + switching
        table[("leakage", "all cells")] += leakage
        units[(unit, "leakage")] += leakage
        if kind == "macro":
            rows, rest, out, leak = macro_rows(run, design, name)
            macros[name] = rows
            for port, operation, _accesses, watts, _counted in rows:
                table[("macro", f"{name} {port} {operation}")] += watts
            table[("macro", f"{name} pins, outputs and idle")] += rest + out
            units[(unit, "macros")] += dynamic
            checks["macro"] += internal + switching + leakage
        elif kind == "flop":
            pin = min(flop_clock_power(run, design, name), internal) if clock else 0.0
            state = "gated" if design.gated.get(name) else "ungated"
            if clock:
                table[("flop clock pins", f"{clock}, {state}")] += pin
                table[("flop clock pins by unit", f"{unit}, {clock}, {state}")] += pin
                flops[(clock, state)] += 1
                flops[(unit, clock, state)] += 1
            else:
                flops[("no clock", "")] += 1
                table[("flop clock pins", "no clock")] += 0.0
            table[("sequential", unit)] += dynamic - pin
            units[(unit, "flop clock pins")] += pin
            units[(unit, "sequential")] += dynamic - pin
            checks["sequential"] += internal + switching + leakage
        elif clock:
            where = "below gates" if design.gated[name] else "above gates"
            label = {"gate": f"{clock}, clock gates",
                     "buffer": f"{clock}, buffers and inverters {where}",
                     "inverter": f"{clock}, buffers and inverters {where}"}.get(kind, f"{clock}, other cells {where}")
            table[("clock network", label)] += dynamic
            units[(unit, "clock network")] += dynamic
            checks["clock"] += internal + switching + leakage
        else:
            table[("combinational", unit)] += dynamic
            units[(unit, "combinational")] += dynamic
            checks["combinational"] += internal + switching + leakage

    # Checked on ungated flops whose output never moves, where it is nearly all
    ratios = sorted(flop_clock_power(run, design, name) / run.instances[name][1]
                    for name, kind in design.kind.items()
                    if kind == "flop" and name in design.clock and not design.gated[name]
                    and run.instances[name][1] > 0
                    and run.activity.get(f"{name}.Q", (1.0, 0.0))[0] == 0)
    pin_check = (len(ratios), ratios[0], ratios[len(ratios) // 2], ratios[-1]) if ratios else None

    figures = run.figures
    total = sum(value for (kind, _), value in table.items() if kind != "flop clock pins by unit")
    compare = [("power_mw", total), ("clock_power_mw", checks["clock"]),
               ("sequential_power_mw", checks["sequential"]), ("macro_power_mw", checks["macro"]),
               ("combinational_power_mw", checks["combinational"]),
               ("power_mw", sum(units.values()))]
    for figure, watts in compare:
        stated = figures[figure]
        if abs(watts * 1e3 - stated) > TOLERANCE * max(stated, 1e-3) and abs(watts * 1e3 - stated) > 0.005:
            raise Failure(f"{run.folder}: the instances give {watts * 1e3:.3f} mW against {figure} {stated:.3f}")
    return {"table": table, "units": units, "macros": macros, "flops": flops, "lines": lines_done(run),
            "pin_check": pin_check}


def compare_groups(run, design):
    ours = {name for name in design.clock if design.kind[name] not in ("flop", "macro")}
    theirs = run.groups.get("clock", set())
    return len(ours - theirs), len(theirs - ours)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def rst_table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return out + [""]


def section(number, title, text):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""] + text + [""]


def sorted_labels(results, group):
    labels = set()
    for result in results:
        labels.update(label for kind, label in result["table"] if kind == group)
    if group in ("sequential", "combinational"):
        return [unit for unit in UNIT_ORDER if unit in labels]
    if group == "flop clock pins by unit":
        order = {unit: index for index, unit in enumerate(UNIT_ORDER)}
        return sorted(labels, key=lambda label: (order[label.split(", ")[0]], label))
    return sorted(labels, key=lambda label: -max(result["table"].get((group, label), 0.0) for result in results))


def group_sum(result, group):
    return sum(value for (kind, _), value in result["table"].items() if kind == group)


def macro_table(name_of, results, heads):
    rows = []
    for name in sorted({name for result in results for name in result["macros"]}):
        operations = []
        for result in results:
            for row in result["macros"].get(name, []):
                if (row[0], row[1]) not in operations:
                    operations.append((row[0], row[1]))
        for port, operation in operations:
            cells = []
            for result in results:
                match = next((row for row in result["macros"].get(name, [])
                              if (row[0], row[1]) == (port, operation)), None)
                lines = result["lines"][0] if name.startswith(("u_rpath", "u_scrub")) else result["lines"][1]
                if match is None:
                    cells += ["", "", "", ""]
                    continue
                per_line = f"{match[2] / lines:.2f}" if lines else "n/a"
                cells += [f"{match[2]:,.0f}", per_line, milliwatts(match[3]), milliwatts(match[4])]
            if any(cell not in ("", "0", "0.000", "0.00", "n/a") for cell in cells):
                rows.append([f"{name} {port} {operation}"] + cells)
        rest = [milliwatts(result["table"].get(("macro", f"{name} pins, outputs and idle"), 0.0))
                for result in results]
        rows.append([f"{name} pins, outputs and idle"] + [item for value in rest for item in ("", "", value, "")])
    rows.append(["Sum"] + [item for result in results
                           for item in ("", "", milliwatts(group_sum(result, "macro")),
                                        milliwatts(sum(row[4] for rows_of in result["macros"].values()
                                                       for row in rows_of)))])
    header = ["Macro, port and operation"]
    for head in heads:
        header += [f"Accesses, {head}", "Per line", "Sign-off (mW)", "From counts (mW)"]
    return rst_table(name_of, header, rows)


def write_document(name, title, generator, intro, columns):
    results = [column[2] for column in columns]
    heads = [column[0] for column in columns]
    rule = ".. " + "=" * 77
    text = [rule, f".. {name} : {title[0].lower() + title[1:]} by kind and unit", rule, "",
            f".. Generated by {generator}; do not edit.", "", "=" * len(title), title, "=" * len(title), ""]
    text += paragraph(intro)

    # Sign-off figures
    rows = []
    for figure, label in [("power_mw", "Power"), ("clock_power_mw", "Clock network"),
                          ("sequential_power_mw", "Sequential"), ("combinational_power_mw", "Combinational"),
                          ("macro_power_mw", "Macros"), ("internal_power_mw", "Internal"),
                          ("switching_power_mw", "Switching"), ("leakage_power_mw", "Leakage")]:
        rows.append([f"{label} (mW)"] + [f"{column[1].figures[figure]:.3f}" for column in columns])
    rows.append(["Averaged over (ns)"] + [f"{column[1].span_ns[0]:,.0f} to {column[1].span_ns[1]:,.0f}"
                                          for column in columns])
    rows.append(["AXI lines read"] + [f"{result['lines'][0]:,}" for result in results])
    rows.append(["AXI lines written"] + [f"{result['lines'][1]:,}" for result in results])
    body = paragraph("Sign-off's figures of each run are listed below with the span over which the activity "
                     "is averaged. AXI lines are counted from the toggles of axi_rlast and axi_bvalid.")
    text += section(1, "Sign-off figures", body + rst_table("Sign-off power figures", ["Figure"] + heads, rows))

    # Kinds
    number = 2
    kinds = [("clock network", "Clock network",
              "The clock network contains every cell on a net traced from a clock port, split by clock, by "
              "cell and by whether a clock gate lies above it. Each cell carries the switching power of the "
              "net that it drives, so the clock pins of flops and macros are charged here as wire and pin "
              "capacitance."),
             ("flop clock pins", "Clock pins of flops",
              "The internal power of a flop's clock pin is estimated as its clock rate times the Liberty "
              f"energy of the pin at {CLOCK_SLEW_NS} ns slew, weighted by the pin states as the timer weights "
              "them, and is taken out of the flop's power in sign-off's sequential figure. A flop is gated when "
              "a clock gate lies between it and its clock port."),
             ("flop clock pins by unit", "Clock pins of flops by unit",
              "The same estimate is split by unit below, which gives the clock pin power that a coarse gate "
              "on each unit's ungated flops can reach."),
             ("sequential", "Sequential power by unit",
              "Sequential power is every flop's internal and output power less its clock pin estimate."),
             ("combinational", "Combinational power by unit",
              "Combinational power is the internal and output power of every other cell. Cells that the flow "
              "added go with the unit of their loads.")]
    check = results[0]["pin_check"]
    if check:
        kinds[1] = kinds[1][:2] + (kinds[1][2] + f" On the {check[0]:,} ungated flops whose output never toggles in "
                                   f"the first run, the estimate is {check[1]:.0%} to {check[3]:.0%} of "
                                   f"sign-off's internal power (median {check[2]:.0%}).",)
    for group, heading, sentence in kinds:
        rows = []
        for label in sorted_labels(results, group):
            shown = label
            if group.startswith("flop clock pins"):
                key = tuple(label.split(", ")) if ", " in label else (label, "")
                counts = [result["flops"].get(key, 0) for result in results[:max(1, len(results) // 2)]]
                shown = f"{label} ({' and '.join(f'{count:,}' for count in counts)} flops)"
            rows.append([shown] + [milliwatts(result["table"].get((group, label), 0.0)) for result in results])
        rows.append(["Sum"] + [milliwatts(group_sum(result, group)) for result in results])
        text += section(number, heading, paragraph(sentence + " Figures are in mW.") +
                        rst_table(heading, ["Item"] + heads, rows))
        number += 1

    # Macros, one table per span
    body = paragraph(
        "Each macro's accesses per port and operation are the duty of the port's enable pins in sign-off's "
        "activity times the rising edges of the port clock in the span, which is exact while the enables "
        "change only at clock edges. Lines are AXI lines read for the return buffer, the CE table and the "
        "event log, and AXI lines written for the write buffer. Sign-off gives one figure per macro. Its "
        "split by operation repeats the timer's weighting of the Liberty energy per access by the enable "
        "duties, taken as independent, and is an estimate. The column from counts is the Liberty energy per "
        "access times the counted accesses over the span. It stands outside the sums. Where it exceeds "
        "sign-off's figure, the timer has undercounted the accesses of enables that switch together.")
    spans = [list(range(len(columns)))] if len(columns) == 2 else [[0, 1], [2, 3]]
    for chosen in spans:
        body += macro_table("Macro accesses and power" if len(spans) == 1 else
                            f"Macro accesses and power, {heads[chosen[0]].split(', ')[-1]}",
                            [results[index] for index in chosen], [heads[index] for index in chosen])
    text += section(number, "Macros by port and operation", body)
    number += 1

    # Leakage
    rows = [["All cells"] + [milliwatts(result["table"][("leakage", "all cells")]) for result in results]]
    text += section(number, "Leakage", paragraph("Leakage is kept out of every row above and listed here in mW.") +
                    rst_table("Leakage", ["Item"] + heads, rows))
    number += 1

    # Units
    parts = ["clock network", "flop clock pins", "sequential", "combinational", "macros", "leakage"]
    rows = []
    for unit in UNIT_ORDER:
        values = [sum(result["units"].get((unit, part), 0.0) for part in parts) for result in results]
        if any(values):
            rows.append([unit] + [milliwatts(value) for value in values])
    rows.append(["Sum"] + [milliwatts(sum(result["units"].values())) for result in results])
    body = paragraph(
        "Each unit's power is the sum of its cells of every kind, in mW. A clock cell goes with a unit when "
        f"{UNIT_SHARE:.0%} of the sinks below it lie in that unit, else with the top level. Spare cells, "
        "which hold ECO 2's logic in release 2.1, have a row of their own.")
    text += section(number, "Power by unit", body + rst_table("Power by unit", ["Unit"] + heads, rows))
    number += 1

    rows = []
    for unit in UNIT_ORDER:
        for part in parts[:-1]:
            values = [result["units"].get((unit, part), 0.0) for result in results]
            if any(values):
                rows.append([f"{unit}, {part}"] + [milliwatts(value) for value in values])
    body = paragraph("The units' power is split by kind below, in mW, with leakage left out.")
    text += section(number, "Power by unit and kind", body + rst_table("Power by unit and kind",
                                                                       ["Unit and kind"] + heads, rows))
    return "\n".join(text).rstrip() + "\n"


# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

def load_release(label, netlist_path, whole, window):
    runs = [Run(whole), Run(window)]
    names = [[os.path.basename(path) for path in run.libraries] for run in runs]
    if names[0] != names[1]:
        raise Failure(f"{whole} and {window} read different Liberty files")
    cells = read_cells(runs[0].libraries, runs[0].macro_libraries)
    netlist = Netlist(netlist_path, cells)
    design = Design(netlist, cells, runs[0].roots)
    columns = [(f"{label}, {span}", run, breakdown(run, design))
               for run, span in zip(runs, ("whole run", "sustained reads"))]
    ours, theirs = compare_groups(runs[0], design)
    note = (f"In release {label}, {len(design.clock):,} cells lie on clock nets traced from "
            f"{', '.join(root for root, _ in runs[0].roots)}, ")
    if ours or theirs:
        note += f"against sign-off's clock group {ours} more and {theirs} fewer."
    else:
        note += "exactly the cells of sign-off's clock group."
    if design.shared:
        note += f" {design.shared} of them are reached from two clocks and counted with the first."
    return columns, note


def run_target(args):
    figures = []
    for path in (args.baseline, args.candidate):
        try:
            with open(path) as handle:
                found = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"cannot read the figures of {path}: {error}")
        for name in ("power_mw", "clock_power_mw"):
            if not isinstance(found.get(name), (int, float)) or found[name] <= 0:
                raise Failure(f"{path} has no figure {name}")
        figures.append(found)
    spans = [found["workload_ns"] if isinstance(found.get("workload_ns"), (int, float)) else None for found in figures]
    if None in spans or abs(spans[0] - spans[1]) > 0.01 * spans[0]:
        raise Failure(f"the runs average over different spans ({spans[0]} and {spans[1]} ns)")
    missed = []
    print(f"{'':16}{'baseline':>12}{'candidate':>12}{'reduction':>12}{'target':>10}")
    for name, target in (("power_mw", TARGET_POWER), ("clock_power_mw", TARGET_CLOCK)):
        before, after = figures[0][name], figures[1][name]
        reduction = 1 - after / before
        print(f"{name:16}{before:12.3f}{after:12.3f}{reduction:12.1%}{target:10.0%}")
        if reduction < target:
            missed.append(f"{name} down {reduction:.1%}, target {target:.0%}")
    if missed:
        raise Failure("sustained-read target missed: " + "; ".join(missed))
    print("power_breakdown: sustained-read targets met")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    for mode in ("table", "compare"):
        sub = modes.add_parser(mode)
        sub.add_argument("--release", required=True)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--whole", required=True)
        sub.add_argument("--window", required=True)
        sub.add_argument("--out", required=True)
        if mode == "compare":
            for option in ("release", "netlist", "whole", "window"):
                sub.add_argument(f"--against-{option}", required=True)
    target = modes.add_parser("target")
    target.add_argument("--baseline", required=True)
    target.add_argument("--candidate", required=True)
    args = parser.parse_args()

    generator = "scripts/power_breakdown.py from sign-off's power runs (make {target})"
    intro = ("Release {release} draws the power below at the bench workload, typical corner, with clk_core "
             "at 6.25 ns. Every figure comes from sign-off's power check, once averaged over the whole "
             "workload run and once over the sustained-read window that the bench prints "
             "(seq_read_start_ns to seq_read_end_ns). The tables split sign-off's power of each instance "
             "by kind and by unit, and each table sums to sign-off's totals within 1%. ")
    try:
        if args.mode == "target":
            run_target(args)
            return
        columns, note = load_release(args.release, args.netlist, args.whole, args.window)
        title = f"Power of release {args.release}"
        intro = intro.format(release=args.release) + note
        if args.mode == "compare":
            more, more_note = load_release(args.against_release, args.against_netlist, args.against_whole,
                                           args.against_window)
            columns = [columns[0], more[0], columns[1], more[1]]
            title = f"Power of releases {args.release} and {args.against_release}"
            intro = (f"Releases {args.release} and {args.against_release} are compared below at the bench "
                     "workload, typical corner, with clk_core at 6.25 ns, over the whole workload run and over "
                     "the sustained-read window that the bench prints (seq_read_start_ns to "
                     "seq_read_end_ns). The tables split sign-off's power of each instance by kind and by "
                     "unit, and each table sums to sign-off's totals within 1%. " + note + " " + more_note)
        target = "power-tables" if args.mode == "table" and args.release == "2.1" else "lp-power-tables"
        document = write_document(os.path.basename(args.out), title, generator.format(target=target), intro,
                                  columns)
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    with open(args.out, "w") as handle:
        handle.write(document)
    print(f"power_breakdown: {args.out}")


if __name__ == "__main__":
    main()
