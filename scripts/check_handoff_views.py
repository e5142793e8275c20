#!/usr/bin/env python3
# ==============================================================================
# check_handoff_views.py : abstract and pin list against the final layout
# ==============================================================================

import argparse
import csv
import decimal
import fnmatch
import re
import sys

BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TOP_LAYERS = ("TopMetal1", "TopMetal2")
SUPPLY_DIRECTIONS = {"TopMetal1": "vertical", "TopMetal2": "horizontal"}
PIN_COLUMNS = ["name", "direction", "edge", "layer", "x_um", "y_um", "clock", "interface",
               "budget", "shift_budget"]

# Pin edges of the requirements and the specification's floorplan, first match
PIN_SIDES = (
    ("lane0_*", "south"), ("rck0", "south"),
    ("lane1_*", "south"), ("rck1", "south"),
    ("lane2_*", "notch west wall"), ("rck2", "notch west wall"), ("sd_*", "notch west wall"),
    ("clk_mem", "notch west wall"), ("rst_mem_n", "notch west wall"),
    ("axi_*", "north"), ("clk_core", "north"), ("rst_core_n", "north"),
    ("ahb_*", "west"), ("hclk", "west"), ("hresetn", "west"),
    ("scan_*", "west"), ("test_mode", "west"),
)


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

def section(lines, name):
    """Lines between the section's head and its END line."""
    starts = [index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.strip() == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ViewError(f"DEF has no single {name} section")
    return lines[starts[0] + 1:ends[0]]


def read_def(path):
    lines = open(path).read().splitlines()
    units = [int(match.group(1)) for line in lines
             for match in [re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)] if match]
    outline = [line for line in lines if line.startswith("DIEAREA ")]
    if len(units) != 1 or len(outline) != 1:
        raise ViewError("DEF has no single UNITS and DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", outline[0])]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise ViewError(f"DIEAREA not understood: {outline[0]}")

    # Pins: one entry a pin, each port's shapes placed at its origin
    pins = {}
    text = " ".join(section(lines, "PINS"))
    records = re.findall(r"- (\S+) \+ NET ([^;]*);", text)
    for name, body in records:
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        if not direction:
            raise ViewError(f"DEF pin {name} has no direction")
        shapes = []
        for port in re.split(r"\+ PORT", body)[1:] or [body]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise ViewError(f"DEF pin {name} has a port without placement or shape")
            if place.group(3) != "N":
                raise ViewError(f"DEF pin {name} is turned ({place.group(3)})")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, left, bottom, right, top in layers:
                shapes.append((layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes)}
    if not pins:
        raise ViewError("DEF has no pins")

    # Straight special wires on the top metals, by net
    straps = {}
    net = None
    for line in section(lines, "SPECIALNETS"):
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if not wire or wire.group(1) not in TOP_LAYERS:
            continue
        layer, width = wire.group(1), int(wire.group(2))
        x0, y0 = int(wire.group(3)), int(wire.group(4))
        x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
        y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
        half = width // 2
        if x0 == x1:
            rect = (layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        elif y0 == y1:
            rect = (layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            raise ViewError(f"special wire of {net} on {layer} is not straight: {line.strip()}")
        straps.setdefault(net, set()).add(rect)
    return units[0], points, pins, straps


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

def read_lef(path, units):
    """Pins and obstructions of the one macro, rectangles in DEF units."""
    def scaled(values):
        return tuple(round(float(value) * units) for value in values)

    pins = {}
    obstructions = {}
    macros = 0
    pin = None
    place = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "PIN" and pin is None and place is None:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif words[0] == "OBS" and pin is None:
            place = "obstruction"
        elif place == "obstruction" and words == ["END"]:
            place = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            place = "port"
        elif place == "port" and words == ["END"]:
            place = None
        elif place in ("port", "obstruction") and words[0] == "LAYER":
            layer = words[1]
        elif place in ("port", "obstruction") and words[0] == "RECT":
            if len(words) != 6 or words[5] != ";" or layer is None:
                raise ViewError(f"LEF line {number} not understood: {line}")
            rect = (layer,) + scaled(words[1:5])
            if place == "port":
                pins[pin]["shapes"].append(rect)
            else:
                obstructions.setdefault(layer, []).append(rect[1:])
        elif place in ("port", "obstruction"):
            raise ViewError(f"LEF line {number} not understood: {line}")
    if macros != 1:
        raise ViewError(f"LEF holds {macros} macros, not one")
    if not pins:
        raise ViewError("LEF has no pins")
    if not obstructions:
        raise ViewError("LEF has no obstructions")
    for value in pins.values():
        value["shapes"].sort()
    return pins, obstructions


def lef_statements(path):
    """Statements of a LEF, each a list of words. A statement ends at its
    semicolon, or at the end of its line where it opens or closes a block."""
    blocks = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "LAYER", "VIA",
              "VIARULE", "SITE", "SPACING", "NONDEFAULTRULE")
    statements = []
    current = []
    for line in open(path):
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#")[0]):
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        if current and current[0] in blocks:
            statements.append(current)
            current = []
    if current:
        raise ViewError(f"{path} ends inside a statement: {' '.join(current)}")
    return statements


def number(word):
    """A LEF number written one way, so that 68.06 and 68.060 are equal."""
    try:
        return format(decimal.Decimal(word).normalize(), "f")
    except decimal.InvalidOperation:
        return word


def read_lef_pins(path):
    """Each pin's direction, use, other statements and ports, antenna figures left out."""
    pins = {}
    macros = 0
    pin = port = layer = None
    obstruction = False
    for words in lef_statements(path):
        head = words[0]
        if head == "MACRO":
            macros += 1
        elif obstruction:
            obstruction = head != "END"
        elif head == "OBS":
            obstruction = True
        elif pin is None and head == "PIN":
            pin = words[1]
            if pin in pins:
                raise ViewError(f"{path} has pin {pin} twice")
            pins[pin] = {"DIRECTION": None, "USE": "SIGNAL", "other": [], "ports": []}
        elif pin is None:
            continue
        elif port is not None and head == "END":
            pins[pin]["ports"].append(sorted(port))
            port = layer = None
        elif port is not None and head == "LAYER":
            layer = " ".join(words[1:])
        elif port is not None:
            if head in ("RECT", "POLYGON") and layer is None:
                raise ViewError(f"{path} pin {pin} has a {head} before its LAYER")
            port.append((layer or "", head, tuple(number(word) for word in words[1:])))
        elif head == "PORT":
            port = []
        elif words == ["END", pin]:
            pin = None
        elif head == "END":
            raise ViewError(f"{path} pin {pin} ends as {words[1]}")
        elif head in ("DIRECTION", "USE") and len(words) == 2:
            pins[pin][head] = words[1]
        elif not head.startswith("ANTENNA"):
            pins[pin]["other"].append(" ".join(number(word) for word in words))
    if macros != 1:
        raise ViewError(f"{path} holds {macros} macros, not one")
    if pin is not None or port is not None:
        raise ViewError(f"{path} ends inside pin {pin}")
    if not pins:
        raise ViewError(f"{path} has no pins")
    for value in pins.values():
        value["ports"].sort()
        value["other"].sort()
    return pins


# ------------------------------------------------------------------------------
# SDC reader
# ------------------------------------------------------------------------------

def read_sdc(path):
    """Port delays as written by the timer: port to a set of (clock, max or min, ns)."""
    delays = {}
    pattern = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*)"
                         r"\[get_ports \{([^}]+)\}\]$")
    for line in open(path):
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise ViewError(f"SDC line not understood: {line.strip()}")
        value, clock, options = float(match.group(2)), match.group(3), match.group(4).split()
        bounds = [bound for bound in ("max", "min") if f"-{bound}" in options] or ["max", "min"]
        for port in match.group(5).split():
            for bound in bounds:
                delays.setdefault(port, set()).add((clock, bound, round(value, 3)))
    if not delays:
        raise ViewError(f"{path} holds no port delay")
    return delays


def budget_delays(text, direction):
    """The port delays that a budget of the pin list states, or None if it states none."""
    match = re.match(r"(input|output) (\S+) ns max / (\S+) ns min (after|before) (\S+)", text)
    if match:
        if match.group(1) != direction or match.group(4) != ("after" if direction == "input" else "before"):
            raise ViewError(f"budget '{text}' does not fit an {direction}")
        clock = match.group(5)
        return {(clock, "max", round(float(match.group(2)), 3)), (clock, "min", round(float(match.group(3)), 3))}
    match = re.match(r"valid (\S+) ns before to (\S+) ns after each rise of (.+?) at the pin", text)
    if match:
        clocks = re.split(r", | and ", match.group(3))
        return {(clock, bound, round(value, 3)) for clock in clocks
                for bound, value in (("max", float(match.group(1))), ("min", -float(match.group(2))))}
    return None


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def inside(points, x, y):
    count = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def union_area(rects, points=None):
    """Area of the union of rectangles, and of its part inside the outline."""
    corners = points or []
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])} | {x for x, _ in corners})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])} | {y for _, y in corners})
    total = within = 0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            centre = ((left + right) / 2, (low + high) / 2)
            if any(r[0] <= centre[0] <= r[2] and r[1] <= centre[1] <= r[3] for r in rects):
                area = (right - left) * (high - low)
                total += area
                if points and inside(points, *centre):
                    within += area
    return total, within


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) // 2


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def edge(points, x, y, units):
    """Outline side under a point; an inner wall is named by the side of the notch it stands on."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    reach = units
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and abs(x - x0) < reach and min(y0, y1) <= y <= max(y0, y1):
            if x0 in (min(xs), max(xs)):
                return "west" if x0 == min(xs) else "east"
            return "notch east wall" if inside(points, x0 + reach, y) else "notch west wall"
        if y0 == y1 and abs(y - y0) < reach and min(x0, x1) <= x <= max(x0, x1):
            if y0 in (min(ys), max(ys)):
                return "south" if y0 == min(ys) else "north"
            return "notch north wall" if inside(points, x, y0 + reach) else "notch south wall"
    return None


def centre(rect):
    return (rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def report(good, name, detail):
    print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
    return 0 if good else 1


def check_pins(lef_pins, def_pins):
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = sorted(signals ^ lef_signals)
    for name in sorted(signals & lef_signals):
        lef, layout = lef_pins[name], def_pins[name]
        if lef["direction"] != layout["direction"] or lef["shapes"] != layout["shapes"]:
            wrong.append(name)
    detail = f"{len(signals & lef_signals)} signal pins in the abstract, {len(signals)} in the layout"
    if wrong:
        detail += f", {len(wrong)} differ in name, direction, layer or rectangle, first {wrong[0]}"
    return report(not wrong, "pins", detail)


def check_supplies(lef_pins, def_pins, straps):
    failed = 0
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    failed += report(bool(supplies), "supply", f"{len(supplies)} supply pins in the layout")
    for name in supplies:
        lef = lef_pins.get(name)
        shapes = set(lef["shapes"]) if lef else set()
        problems = []
        if not lef or lef["use"] != def_pins[name]["use"] or lef["direction"] != def_pins[name]["direction"]:
            problems.append("pin missing or of another use or direction")
        missing = set(def_pins[name]["shapes"]) - shapes
        if missing:
            problems.append(f"{len(missing)} layout pin shapes missing")
        counts = []
        for layer, direction in SUPPLY_DIRECTIONS.items():
            own = {rect for rect in shapes if rect[0] == layer}
            wires = {rect for rect in straps.get(name, set()) if rect[0] == layer}
            counts.append(f"{len(own)} on {layer}")
            if not own:
                problems.append(f"no strap on {layer}")
            if own != wires:
                problems.append(f"{layer} pins differ from the {len(wires)} straps of the layout")
            across = [rect for rect in own if (rect[4] - rect[2] > rect[3] - rect[1]) != (direction == "vertical")]
            if across:
                problems.append(f"{len(across)} {layer} straps not {direction}")
        others = sorted({rect[0] for rect in shapes} - set(TOP_LAYERS))
        if others:
            problems.append(f"shapes on {', '.join(others)}")
        failed += report(not problems, f"supply {name}",
                         ", ".join(counts) + (f"; {'; '.join(problems)}" if problems else ""))
    return failed


def check_obstructions(obstructions, lef_pins, points):
    failed = 0
    outline = polygon_area(points)
    for layer in BLOCKED_LAYERS + ("OVERLAP",):
        rects = obstructions.get(layer, [])
        total, within = union_area(rects, points) if rects else (0, 0)
        good = rects and total == within == outline
        failed += report(good, f"obstructions {layer}",
                         f"{within / outline:.4f} of the outline covered, "
                         f"{(total - within) / 1e6:.3f} um2 outside it")
    for layer in sorted(set(obstructions) - set(BLOCKED_LAYERS) - {"OVERLAP"}):
        total, within = union_area(obstructions[layer], points)
        failed += report(total == within, f"obstructions {layer}",
                         f"{len(obstructions[layer])} rectangles, {(total - within) / 1e6:.3f} um2 outside the outline")

    # A top metal may only be blocked where no supply strap runs
    supply = [rect for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND") for rect in pin["shapes"]]
    for layer in TOP_LAYERS:
        rects = obstructions.get(layer, [])
        covering = [rect for rect in rects if any(s[0] == layer and overlaps(rect, s[1:]) for s in supply)]
        failed += report(not covering, f"top metal {layer}",
                         f"{len(rects)} obstructions, {len(covering)} over a supply strap")
    return failed


def check_pin_list(path, def_pins, lef_pins, points, units, modes):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PIN_COLUMNS:
        raise ViewError(f"pin list header is not {','.join(PIN_COLUMNS)}")
    if any(len(row) != len(PIN_COLUMNS) for row in rows[1:]):
        raise ViewError("pin list has rows of the wrong width")
    rows = [dict(zip(PIN_COLUMNS, row)) for row in rows[1:]]

    failed = 0
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    by_name = {}
    for row in rows:
        by_name.setdefault(row["name"], []).append(row)
    wrong = []
    for name, pin in sorted(signals.items()):
        found = by_name.get(name, [])
        if len(found) != 1:
            wrong.append(f"{name} has {len(found)} rows")
            continue
        row = found[0]
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2 / units, (y0 + y1) / 2 / units
        try:
            placed = abs(float(row["x_um"]) - x) < 0.0015 and abs(float(row["y_um"]) - y) < 0.0015
        except ValueError:
            placed = False
        if row["direction"] != pin["direction"].lower() or row["layer"] != layer or not placed:
            wrong.append(f"{name} direction, layer or position differs from the layout")
        elif row["edge"] != edge(points, x * units, y * units, units):
            wrong.append(f"{name} edge {row['edge']} is not the outline's")
        elif any(row[column] in ("", "-") for column in ("clock", "interface", "budget", "shift_budget")) \
                and not (row["clock"] == "-" and row["name"] in ("scan_en", "test_mode")):
            wrong.append(f"{name} has no clock, interface or budget")
    strays = sorted(set(by_name) - set(def_pins))
    wrong += [f"{name} is no pin of the layout" for name in strays]
    failed += report(not wrong, "pin list",
                     f"{len(signals)} signal pins, {len(wrong)} rows wrong" + (f", first {wrong[0]}" if wrong else ""))

    # Each budget as the timer read it in its mode
    for column, delays in modes:
        wrong = []
        for name, pin in sorted(signals.items()):
            row = by_name.get(name, [None])[0]
            if row is None:
                continue
            try:
                stated = budget_delays(row[column], pin["direction"].lower())
            except ViewError as error:
                wrong.append(f"{name} {error}")
                continue
            if stated != delays.get(name):
                wrong.append(f"{name} states {sorted(stated or [])}, the constraints {sorted(delays.get(name, []))}")
        failed += report(not wrong, f"pin list {column}",
                         f"{len(signals) - len(wrong)} of {len(signals)} pins as the constraints"
                         + (f", first {wrong[0]}" if wrong else ""))

    supply_rows = [row for row in rows if row["name"] in def_pins and row["name"] not in signals]
    supply_shapes = sum(len(pin["shapes"]) for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    failed += report(len(supply_rows) == supply_shapes, "pin list supplies",
                     f"{len(supply_rows)} strap rows, {supply_shapes} supply shapes in the abstract")
    return failed


def check_sides(lef_pins, points, units):
    wrong = []
    counts = {}
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        found = {edge(points, *centre(rect), units) for rect in pin["shapes"]}
        if wanted is None:
            wrong.append(f"{name} has no side in the floorplan")
        elif found != {wanted}:
            wrong.append(f"{name} on {', '.join(sorted(map(str, found)))}, not {wanted}")
        else:
            counts[wanted] = counts.get(wanted, 0) + 1
    detail = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    if wrong:
        detail += f"; {len(wrong)} wrong, first {wrong[0]}"
    return report(not wrong, "sides", detail)


def pin_difference(name, pin, reference):
    """First way in which a pin differs from the reference's, or None."""
    if pin is None:
        return f"{name} is missing"
    if reference is None:
        return f"{name} is not in the reference"
    for field in ("DIRECTION", "USE"):
        if pin[field] != reference[field]:
            return f"{name} {field.lower()} {pin[field]}, reference {reference[field]}"
    if pin["other"] != reference["other"]:
        extra = sorted(set(pin["other"]) ^ set(reference["other"]))
        return f"{name} statement {extra[0] if extra else 'repeated'} differs"
    if len(pin["ports"]) != len(reference["ports"]):
        return f"{name} has {len(pin['ports'])} ports, reference {len(reference['ports'])}"
    for index, (port, wanted) in enumerate(zip(pin["ports"], reference["ports"])):
        if port != wanted:
            added = sorted(set(port) - set(wanted))
            removed = sorted(set(wanted) - set(port))
            shape = added[0] if added else removed[0] if removed else None
            where = "not in the reference" if added else "missing" if removed else "repeated"
            if shape is None:
                return f"{name} port {index + 1} repeats a shape"
            layer, kind, values = shape
            return f"{name} port {index + 1} {kind} {' '.join(values)} on {layer} {where}"
    return None


def check_pins_equal(lef_path, reference_path):
    pins = read_lef_pins(lef_path)
    reference = read_lef_pins(reference_path)
    names = sorted(set(pins) | set(reference))
    differences = [difference for difference in
                   (pin_difference(name, pins.get(name), reference.get(name)) for name in names) if difference]
    if differences:
        return report(False, "pins equal",
                      f"{len(differences)} of {len(names)} pins differ from {reference_path}, first {differences[0]}")
    return report(True, "pins equal", f"{len(names)} pins equal to {reference_path}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the abstract and pin list to the final layout.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", help="final DEF of the block")
    parser.add_argument("--pins", help="pin list")
    parser.add_argument("--func-sdc", help="functional constraints as written for the views")
    parser.add_argument("--shift-sdc", help="shift constraints as written for the views")
    parser.add_argument("--pins-equal", metavar="REF.lef", help="abstract whose pins the abstract must equal")
    args = parser.parse_args()

    # The layout checks need all four views; the pin comparison may run alone
    views = [args.layout, args.pins, args.func_sdc, args.shift_sdc]
    if any(views) and not all(views) or not any(views) and not args.pins_equal:
        parser.error("give --def, --pins, --func-sdc and --shift-sdc together, or --pins-equal")

    failed = 0
    try:
        if all(views):
            units, points, def_pins, straps = read_def(args.layout)
            lef_pins, obstructions = read_lef(args.lef, units)
            failed += check_pins(lef_pins, def_pins)
            failed += check_supplies(lef_pins, def_pins, straps)
            failed += check_obstructions(obstructions, lef_pins, points)
            modes = [("budget", read_sdc(args.func_sdc)), ("shift_budget", read_sdc(args.shift_sdc))]
            failed += check_pin_list(args.pins, def_pins, lef_pins, points, units, modes)
            failed += check_sides(lef_pins, points, units)
        if args.pins_equal:
            failed += check_pins_equal(args.lef, args.pins_equal)
    except (OSError, ValueError, ViewError, csv.Error) as error:
        print(f"FAIL check: could not run: {type(error).__name__} {error}")
        failed += 1

    print(f"{'FAIL' if failed else 'PASS'} hand-off views: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
