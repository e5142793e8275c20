#!/usr/bin/env python3
# =============================================================================
# eco_nets.py : net functions of a mapped netlist, by simulation
# =============================================================================

import random
import re

# Outputs of sequential cells, macros and ties start the logic
SEQUENTIAL_OUTPUTS = {"Q", "Q_N"}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK", "Z"}


def liberty_functions(path):
    """Output pin functions of the combinational cells, as Python expressions."""
    text = open(path).read()
    functions = {}
    for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell_match.group(1)
        end = text.find("\n  cell (", cell_match.end())
        body = text[cell_match.end(): end if end > 0 else len(text)]
        if re.search(r"\bff\s*\(|\blatch\s*\(|\bclock_gating", body):
            continue
        for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
            expression = pin_match.group(2)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(name, {})[pin_match.group(1)] = expression
    return functions


class Netlist:
    def __init__(self, verilog, liberty):
        self.functions = liberty_functions(liberty)
        text = open(verilog).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip().lstrip("\\").strip()
                if net:
                    pins[pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.width = 512
        self.values = None

    def is_output(self, master, pin):
        if master in self.functions:
            return pin in self.functions[master]
        return pin in OUTPUT_PINS or pin.startswith("DOUT") or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")

    def combinational(self, name):
        return self.cells[name][0] in self.functions

    # --------------------------------------------------------------------------
    # Simulation
    # --------------------------------------------------------------------------

    def simulate(self, seed=1, fixed=None):
        """Random words on every start net, then every combinational net."""
        rng = random.Random(seed)
        mask = (1 << self.width) - 1
        values = {}
        fixed = fixed or {}
        order = []
        pending = {}
        for name, (master, pins) in self.cells.items():
            if not self.combinational(name):
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        if master.startswith("sg13g2_tielo"):
                            values[net] = 0
                        elif master.startswith("sg13g2_tiehi"):
                            values[net] = mask
                        else:
                            values[net] = rng.getrandbits(self.width)
        for net, value in fixed.items():
            values[net] = value & mask
        # Nets with no driver are primary inputs
        for net in self.loads:
            if net not in self.driver and net not in values:
                values[net] = rng.getrandbits(self.width)
        ready = []
        for name, (master, pins) in self.cells.items():
            if not self.combinational(name):
                continue
            inputs = [net for pin, net in pins.items() if pin not in self.functions[master]]
            waiting = sum(1 for net in inputs if net not in values)
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        users = {}
        for name, (master, pins) in self.cells.items():
            if self.combinational(name):
                for pin, net in pins.items():
                    if pin not in self.functions[master]:
                        users.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            scope = {pin: values[net] for pin, net in pins.items() if pin not in self.functions[master]}
            for pin, expression in self.functions[master].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                if net in fixed:
                    continue
                values[net] = eval(expression, {}, scope) & mask
                for user in users.get(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        self.values = values
        self.mask = mask
        return values

    def matches(self, signature, exclude=()):
        """Nets equal to a signature, and nets equal to its complement."""
        equal = [net for net, value in self.values.items() if value == signature and net not in exclude]
        inverse = [net for net, value in self.values.items() if value == (~signature & self.mask) and net not in exclude]
        return sorted(equal), sorted(inverse)

    # --------------------------------------------------------------------------
    # Structure
    # --------------------------------------------------------------------------

    def register_output(self, register, pin="Q"):
        for name, (master, pins) in self.cells.items():
            if name == register or name.startswith(register + "$"):
                return pins[pin]
        raise KeyError(register)

    def register_pin_net(self, register, pin):
        for name, (master, pins) in self.cells.items():
            if name == register or name.startswith(register + "$"):
                return name, pins[pin]
        raise KeyError(register)

    def fanout_registers(self, net, limit=100000):
        """Sequential cells and macros reached from a net through gates."""
        seen = set()
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, []):
                if not self.combinational(name):
                    reached.add(name)
                    continue
                if name in seen:
                    continue
                seen.add(name)
                master, pins = self.cells[name]
                for out_pin in self.functions[master]:
                    if out_pin in pins:
                        stack.append(pins[out_pin])
            if len(seen) > limit:
                break
        return reached
