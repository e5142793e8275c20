#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ==============================================================================

import argparse
import json
import re
import sys

ASPECT = 1.5
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
SHAPE_TOLERANCE = 0.01
OUTLINE_TOLERANCE_UM = 0.001
ROW_HEIGHT_UM = 3.78
CHANNEL_UM = 60.0
CORRIDOR_UM = 550.0
ARM_CORRIDOR_UM = 100.0
EDGE_UM = 2.0
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8
SYNC_FIRST_STAGE = re.compile(r"[./]sync_stage1(\[\d+\])?(\$|$)")

# SRAMs top to bottom in the column and bottom to top in the arm
COLUMN = [("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_rpath/u_rbuf_hi/u_ram"),
          ("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_rpath/u_rbuf_lo/u_ram"),
          ("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_wpath/u_wbuf_hi/u_ram"),
          ("RM_IHPSG13_2P_256x32_c2_bm_bist", "u_wpath/u_wbuf_lo/u_ram")]
ARM = [("RM_IHPSG13_1P_256x48_c2_bm_bist", "u_scrub/u_event_log/u_ram"),
       ("RM_IHPSG13_2P_256x16_c2_bm_bist", "u_wpath/u_wbuf_tag/u_ram"),
       ("RM_IHPSG13_1P_256x16_c2_bm_bist", "u_scrub/u_ce_table/u_ram")]

# Port patterns and the edge each must sit on
PIN_SIDES = [
    (r"axi_r", "north corridor"),
    (r"axi_(aw|w|ar|b)", "north arm"),
    (r"(clk_core|rst_core_n)$", "north corridor"),
    (r"(lane[01]_|rck[01]$)", "south"),
    (r"(lane2_|rck2$|sd_|clk_mem$|rst_mem_n$)", "notch wall"),
    (r"(ahb_|hclk$|hresetn$|scan_|test_mode$)", "west"),
]

PASS_THROUGH = {"A": ("X", "Y"), "CLK": ("GCLK",)}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

SPARE_PREFIX = "spare_"
SPARE_CLUSTER = re.compile(SPARE_PREFIX + r"([a-z]+)_(\d+)_")
SPARE_REGIONS = ("south", "corridor", "arm")

# Cells of one spare cluster, as release 2.0 places them
SPARE_MIX = {"sg13g2_inv_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 1,
             "sg13g2_mux2_1": 1, "sg13g2_buf_2": 1, "sg13g2_dfrbpq_1": 1, "sg13g2_tielo": 3}
FLOP = re.compile(r"sg13g2_s?df")
TIE_OUTPUTS = {("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(paths):
    """Exported settings of one or more files; a later file overrides."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def polygon(settings, name):
    """A setting's x y list as corner pairs in um."""
    numbers = [float(word) for word in settings[name].split()]
    if len(numbers) < 8 or len(numbers) % 2:
        raise ValueError(f"{name} is not a polygon: {settings[name]}")
    return list(zip(numbers[0::2], numbers[1::2]))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Signal pins of every cell as name to direction."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif macro and pin and words == ["END", pin]:
                pin = None
    return pins


def read_eco_spares(path):
    """Spares in use as instance name to master, from an ECO map."""
    return {cell["spare"]: cell["master"] for cell in json.load(open(path))["cells"]}


def statements(lines, start, end):
    """Yields the '- ... ;' statements of one DEF section as word lists."""
    inside, words = False, []
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            return
        if inside:
            words += line.split()
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    lines = open(path).read().splitlines()
    design = {"die": [], "rows": [], "components": {}, "pins": {}, "pin_ports": {}, "blockages": [],
              "nets": {}, "routed_layers": set(), "scale": 1000.0}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["scale"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif words[:1] == ["ROW"]:
            design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]),
                                   float(words[11])))
    scale = design["scale"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    design["rows"] = [(site, x / scale, y / scale, count, step / scale)
                      for site, x, y, count, step in design["rows"]]

    for words in statements(lines, "COMPONENTS", "END COMPONENTS"):
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5])
        design["components"][name] = (master, place)

    for words in statements(lines, "PINS", "END PINS"):
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)
        design["pins"][name] = (use, layers, place)
        design["pin_ports"][name] = pin_ports(words, scale)

    for words in statements(lines, "BLOCKAGES", "END BLOCKAGES"):
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            box = [float(words[at + i]) / scale for i in (2, 3, 6, 7)]
            design["blockages"].append(("SOFT" in words, box))

    for words in statements(lines, "NETS", "END NETS"):
        name = words[1].replace("\\", "")
        # Connections come before the first option; routing points follow it
        connections = words[:words.index("+")] if "+" in words else words
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words) \
                    and not words[i + 1].startswith("("):
                design["routed_layers"].add(words[i + 1])
    return design


def pin_ports(words, scale):
    """Each port of a DEF pin as its shapes, location and orientation."""
    items, item = [], []
    for word in words[2:] + ["+"]:
        if word == "+":
            if item:
                items.append(item)
            item = []
        elif word != ";":
            item.append(word)
    ports = []
    for item in items:
        if item[0] == "PORT" or (not ports and item[0] in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            ports.append({"shapes": [], "location": None, "orientation": None})
        if item[0] in ("LAYER", "POLYGON", "VIA"):
            ports[-1]["shapes"].append(tuple(f"{float(word) / scale:g}" if re.fullmatch(r"-?\d+", word) else word
                                             for word in item))
        elif item[0] in ("PLACED", "FIXED", "COVER"):
            ports[-1]["location"] = (float(item[2]) / scale, float(item[3]) / scale)
            ports[-1]["orientation"] = item[5]
    return ports


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def outline(design):
    """Die size, notch wall, notch top and the core box of a notched die."""
    die = design["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    wall = max(x for x, y in die if y == 0)
    notch = min(y for x, y in die if x == width)
    rows = design["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows) + ROW_HEIGHT_UM)
    return width, height, wall, notch, core


def find_sram(design, master, path):
    """The one instance of the master whose name has the unit, wrapper and macro of the path."""
    levels = path.split("/")
    pattern = re.compile("^" + levels[0] + r"[./](.*[./])?" + r"[./]".join(levels[1:]) + "$")
    found = [name for name, (cell, _) in design["components"].items()
             if cell == master and pattern.match(name)]
    return found[0] if len(found) == 1 else None


def box_of(design, sizes, name):
    master, place = design["components"][name]
    width, height = sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def inside(points, x, y):
    """Point in a rectilinear polygon, its edges included."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1) and abs(x - x0) <= OUTLINE_TOLERANCE_UM:
            return True
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1) and abs(y - y0) <= OUTLINE_TOLERANCE_UM:
            return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def same_corners(a, b):
    return len(a) == len(b) and all(abs(p[0] - q[0]) <= OUTLINE_TOLERANCE_UM and
                                    abs(p[1] - q[1]) <= OUTLINE_TOLERANCE_UM
                                    for p, q in zip(sorted(a), sorted(b)))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, blockages):
    return any(soft and inner[0] <= box[0] + 0.01 and inner[1] <= box[1] + 0.01
               and inner[2] >= box[2] - 0.01 and inner[3] >= box[3] - 0.01
               for soft, inner in blockages)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def counted(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, good, name, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        self.failed += not good


def check_outline(report, design, settings):
    width, height, wall, notch, core = outline(design)
    report.item(len(design["die"]) == 6, "outline", f"{len(design['die'])} corners, notched rectangle has 6")
    report.item(abs(width / height - ASPECT) <= ASPECT * SHAPE_TOLERANCE, "outline",
                f"die {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")
    report.item(abs((width - wall) / width - NOTCH_WIDTH_SHARE) <= SHAPE_TOLERANCE
                and abs(notch / height - NOTCH_HEIGHT_SHARE) <= SHAPE_TOLERANCE, "outline",
                f"notch {(width - wall) / width:.3f} of width by {notch / height:.3f} of height")

    # The frozen outline of the settings, die and core both
    die = polygon(settings, "DIE_AREA")
    frozen_core = polygon(settings, "CORE_AREA")
    report.item(same_corners(design["die"], die), "outline",
                f"die corners {'match' if same_corners(design['die'], die) else 'differ from'} DIE_AREA")
    box = (min(x for x, _ in frozen_core), min(y for _, y in frozen_core),
           max(x for x, _ in frozen_core), max(y for _, y in frozen_core))
    report.item(all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(core, box)), "outline",
                "core rows span ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um, CORE_AREA ".format(*core) +
                "({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*box))
    outside = [row for row in design["rows"]
               if not all(inside(frozen_core, x, y) for x in (row[1], row[1] + row[3] * row[4])
                          for y in (row[2], row[2] + ROW_HEIGHT_UM))]
    report.item(not outside, "outline", f"{len(design['rows']) - len(outside)} of "
                f"{len(design['rows'])} rows inside CORE_AREA")


def check_utilization(report, design, placed, sizes, settings):
    width, height, wall, notch, core = outline(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (width - wall) * notch
    used = sum(sizes[master][0] * sizes[master][1]
               for name, (master, _) in design["components"].items()
               if not master.startswith(("sg13g2_fill", "sg13g2_decap")) and not name.startswith(SPARE_PREFIX))

    # Spares come after global placement, so only the placed layout has them
    spares = [master for name, (master, _) in placed["components"].items() if name.startswith(SPARE_PREFIX)]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)
    percent = 100.0 * (used + spare_area) / core_area
    ceiling = 100.0 * float(settings["PLACE_DENSITY"])
    report.item(percent <= ceiling, "utilization",
                f"{percent:.1f}% of {core_area / 1e6:.3f} mm2 at the frozen outline, "
                f"{100.0 * used / core_area:.1f}% without the {len(spares)} spare cells ({spare_area:,.0f} um2), "
                f"at most {ceiling:.0f}% for the placement density")


def check_macros(report, design, sizes, settings):
    width, height, wall, notch, core = outline(design)
    macros = {name: box_of(design, sizes, name)
              for name, (master, _) in design["components"].items()
              if master.startswith("RM_IHPSG13")}
    column_names = [find_sram(design, master, path) for master, path in COLUMN]
    arm_names = [find_sram(design, master, path) for master, path in ARM]
    found = [name for name in column_names + arm_names if name]
    report.item(len(macros) == 7 and len(set(found)) == 7, "macros",
                f"{len(macros)} SRAMs placed, {len(set(found))} of 7 found by name")
    for name in macros:
        want = "N" if name in column_names else "FS"
        orient = design["components"][name][1][2]
        report.item(orient == want, "orientation", f"{name} {orient}, wants {want}")
    if len(set(found)) != 7:
        return

    # Column: flush west, return buffer above write buffer, channels below
    column = [macros[name] for name in column_names]
    for name, box in zip(column_names, column):
        report.item(abs(box[0] - core[0]) <= EDGE_UM, "column", f"{name} west edge at {box[0]:.1f} um")
    for upper, lower, name in zip(column, column[1:] + [None], column_names):
        floor = lower[3] if lower else core[1]
        gap = upper[1] - floor
        channel = (upper[0], upper[1] - CHANNEL_UM, upper[2], upper[1])
        report.item(gap >= CHANNEL_UM, "channel", f"{gap:.1f} um below {name}")
        report.item(covered(channel, design["blockages"]), "channel",
                    f"soft blockage under {name}")

    # Corridor between the column and the arm holds no macro
    column_east = max(box[2] for box in column)
    corridor = (column_east, notch, wall, core[3])
    report.item(wall - column_east >= CORRIDOR_UM, "corridor",
                f"{wall - column_east:.1f} um between column and arm")
    report.item(not any(overlaps(corridor, box) for box in macros.values()), "corridor",
                "no macro in the corridor")

    # Arm: event log on the notch, then tag and CE table, flush east, pins up
    arm = [macros[name] for name in arm_names]
    core_wall = wall - core[0]
    report.item(abs(arm[0][1] - (notch + core[1])) <= EDGE_UM, "arm",
                f"{arm_names[0]} bottom at {arm[0][1]:.1f} um, notch edge at {notch + core[1]:.1f} um")
    for lower, upper, name in zip(arm, arm[1:] + [None], arm_names):
        ceiling = upper[1] if upper else core[3]
        report.item(abs(lower[2] - core[2]) <= EDGE_UM, "arm", f"{name} east edge at {lower[2]:.1f} um")
        report.item(ceiling - lower[3] >= CHANNEL_UM, "channel", f"{ceiling - lower[3]:.1f} um above {name}")
        report.item(covered((lower[0], lower[3], lower[2], lower[3] + CHANNEL_UM), design["blockages"]),
                    "channel", f"soft blockage over {name}")
    for name, box in zip(arm_names[1:], arm[1:]):
        report.item(box[0] - core_wall >= ARM_CORRIDOR_UM, "arm corridor",
                    f"{box[0] - core_wall:.1f} um west of {name}")

    # Keep-out: no cell within the halo of a macro
    halo = float(settings.get("MACRO_HALO", "0"))
    inside = 0
    for name, (master, place) in design["components"].items():
        if name in macros or place is None or master not in sizes:
            continue
        cell = box_of(design, sizes, name)
        inside += any(overlaps(cell, (m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo))
                      for m in macros.values())
    report.item(halo > 0 and inside == 0, "keep-out", f"{inside} cells within {halo} um of an SRAM")


def check_pins(report, design, sizes):
    width, height, wall, notch, core = outline(design)
    column = [find_sram(design, master, path) for master, path in COLUMN]
    column_east = max((box_of(design, sizes, name)[2] for name in column if name), default=core[0])
    edges = {
        "north corridor": lambda x, y: abs(y - height) <= EDGE_UM and column_east <= x <= wall,
        "north arm": lambda x, y: abs(y - height) <= EDGE_UM and wall <= x <= width,
        "south": lambda x, y: abs(y) <= EDGE_UM and x <= wall,
        "notch wall": lambda x, y: abs(x - wall) <= EDGE_UM and y <= notch,
        "west": lambda x, y: abs(x) <= EDGE_UM and y <= notch,
    }
    misplaced, counted = [], 0
    for name, (use, layers, place) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        counted += 1
        if side is None or place is None or not edges[side](*place):
            misplaced.append(f"{name} ({side or 'no side'})")
    report.item(not misplaced, "pin sides",
                f"{counted - len(misplaced)} of {counted} on their edge" +
                (f", off: {', '.join(misplaced[:5])}" if misplaced else ""))


def check_layers(report, design, settings):
    report.item(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "layers",
                f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    high_pins = [name for name, (use, layers, _) in design["pins"].items()
                 if use not in ("POWER", "GROUND") and set(layers) - set(SIGNAL_LAYERS)]
    report.item(not high_pins, "layers", f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER}")
    high_wires = design["routed_layers"] - set(SIGNAL_LAYERS)
    report.item(not high_wires, "layers", f"signal wires on {sorted(high_wires) or 'signal layers only'}")


def check_scan(report, design, lef_pins, sizes, eco_spares=None):
    masters = {name: master for name, (master, _) in design["components"].items()}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def loads(net):
        return [(inst, pin) for inst, pin in design["nets"].get(net, []) if pin not in OUTPUT_PINS]

    def follow(net, wanted, inverted=False, path=None):
        """Loads of the net through buffers and inverter pairs that match wanted.

        path gathers the buffers and inverters on the way to a match. Cells
        that only load the net, such as ECO cells reading a chained flop's
        output, are not on the way."""
        found = []
        for inst, pin in loads(net):
            master = masters.get(inst, "")
            further = []
            if wanted(inst, pin) and not inverted:
                found.append((inst, pin))
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                further = follow(net_of.get((inst, "X")), wanted, inverted, path)
            elif re.match(r"sg13g2_inv", master) and pin == "A":
                further = follow(net_of.get((inst, "Y")), wanted, not inverted, path)
            if further and path is not None:
                path.add(inst)
            found += further
        return found

    def clock_port(inst):
        net, hops = net_of.get((inst, "CLK")), 0
        while net and hops < 64:
            driver = [(i, p) for i, p in design["nets"][net] if p in OUTPUT_PINS or i == "PIN"]
            ports = [p for i, p in design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0]
            if not driver:
                return None
            inst, pin = driver[0]
            source = next((i for i, outs in PASS_THROUGH.items() if pin in outs), None)
            net, hops = net_of.get((inst, source)), hops + 1
        return None

    # Spares are traced like any cell but held to their own rules below
    spares = {name for name in masters if name.startswith(SPARE_PREFIX)}
    scan_flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    flops = scan_flops - spares
    plain = [name for name, master in masters.items() if re.match(r"sg13g2_dfrbpq?_", master) and name not in spares]
    is_scan_data = lambda inst, pin: inst in scan_flops and pin == "SCD"
    chains, reached, chain_cells = 0, set(), set()
    for index in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        order = []
        while net:
            step = follow(net, is_scan_data, path=chain_cells)
            if len(step) != 1:
                break
            order.append(step[0][0])
            net = net_of.get((step[0][0], "Q"))
        scan_out = lambda inst, pin: inst == "PIN" and pin.startswith("scan_out")
        ends = [pin for inst, pin in follow(net, scan_out, path=chain_cells)]
        for inst, pin in follow(net, lambda inst, pin: masters.get(inst, "").startswith("sg13g2_and2")):
            ends += [pin for _, pin in follow(net_of.get((inst, "X")), scan_out, path=chain_cells)]
        clocks = {clock_port(flop) for flop in order}
        good = bool(order) and ends == [f"scan_out[{index}]"] and len(clocks) == 1 and None not in clocks \
            and not SYNC_FIRST_STAGE.search(order[-1])
        chains += good
        reached.update(order)
        report.item(good, "scan chain",
                    f"{index}: {len(order)} flops, clock {'/'.join(sorted(map(str, clocks)))}, "
                    f"ends at {ends or 'nothing'}" + (f" from {order[-1]}" if order else ""))
    report.item(chains == SCAN_CHAINS, "scan chains", f"{chains} of {SCAN_CHAINS} complete")
    report.item(reached - spares == flops and not plain, "scan chains",
                f"{len(reached - spares)} of {len(flops)} scan flops on chains, {len(plain)} flops without scan")

    # Spares: off the chains, every unused input on a tie cell's net, unused
    # outputs open
    def tied(net):
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                   if inst == "PIN" or lef_pins[masters[inst]].get(pin) != "INPUT"]
        return bool(drivers) and all(inst != "PIN" and (masters[inst], pin) in TIE_OUTPUTS for inst, pin in drivers)

    def driven(net):
        return any(inst == "PIN" or lef_pins[masters[inst]].get(pin) != "INPUT"
                   for inst, pin in design["nets"].get(net, []))

    # A spare that the ECO map lists is in use: its inputs are driven by logic
    used = set(eco_spares or ())
    on_chain = sorted((reached | chain_cells) & spares)
    untied, driving, still_tied = [], [], []
    for name in sorted(spares):
        for pin, direction in lef_pins[masters[name]].items():
            net = net_of.get((name, pin))
            if name in used:
                if direction == "INPUT" and (tied(net) or not driven(net)):
                    still_tied.append(f"{name} {pin}")
            elif direction == "INPUT" and not tied(net):
                untied.append(f"{name} {pin}")
            elif direction != "INPUT" and net:
                others = [(inst, other) for inst, other in design["nets"][net] if (inst, other) != (name, pin)]
                if (masters[name], pin) in TIE_OUTPUTS:
                    others = [(inst, other) for inst, other in others if inst not in spares]
                if others:
                    driving.append(f"{name} {pin}")
    unknown = sorted(f"{name} ({master})" for name, master in (eco_spares or {}).items()
                     if masters.get(name) != master)
    spare_flops = sum(1 for name in spares if FLOP.match(masters[name]))
    area = sum(sizes[masters[name]][0] * sizes[masters[name]][1] for name in spares)
    if eco_spares is None:
        faults = [f"{counted(len(on_chain), 'cell')} on a chain ({', '.join(on_chain[:3])})" if on_chain
                  else "none on a chain",
                  f"{counted(len(untied), 'input')} not tied ({', '.join(untied[:3])})" if untied
                  else "every input tied",
                  f"{counted(len(driving), 'output')} connected ({', '.join(driving[:3])})" if driving
                  else "outputs open"]
    else:
        logic = [name for name in spares if (masters[name], "L_LO") not in TIE_OUTPUTS
                 and (masters[name], "L_HI") not in TIE_OUTPUTS]
        faults = [f"{len(used & spares)} used and {len(set(logic) - used)} left of {len(logic)} logic spares",
                  f"{counted(len(on_chain), 'cell')} on a chain ({', '.join(on_chain[:3])})" if on_chain
                  else "none on a chain",
                  f"{counted(len(still_tied), 'used input')} tied or undriven ({', '.join(still_tied[:3])})"
                  if still_tied else "every used input driven",
                  f"{counted(len(untied), 'unused input')} not tied ({', '.join(untied[:3])})" if untied
                  else "every unused input tied",
                  f"{counted(len(driving), 'unused output')} connected ({', '.join(driving[:3])})" if driving
                  else "unused outputs open"]
        if unknown:
            faults.append(f"{counted(len(unknown), 'mapped spare')} not in the layout ({', '.join(unknown[:3])})")
    report.item(not on_chain and not untied and not driving and not still_tied and not unknown, "spare cells",
                f"{counted(len(spares), 'cell')}, {counted(spare_flops, 'flop')}, {area:,.0f} um2, "
                + ", ".join(faults))
    if eco_spares is not None:
        print_spare_table(logic, used, masters)


def print_spare_table(logic, used, masters):
    """Spares used and left by region and kind."""
    kinds = sorted({masters[name] for name in logic}, key=lambda master: (FLOP.match(master) is not None, master))
    regions = sorted({spare_region(name) for name in logic})
    print("  " + f"{'region':10s}{'spares':7s}" + "".join(f"{kind.replace('sg13g2_', ''):>10s}" for kind in kinds))
    for region in regions:
        for label, wanted in (("used", True), ("left", False)):
            counts = [sum(1 for name in logic if spare_region(name) == region and masters[name] == kind
                          and (name in used) == wanted) for kind in kinds]
            print("  " + f"{region:10s}{label:7s}" + "".join(f"{count:>10d}" for count in counts))


def spare_region(name):
    match = re.match(SPARE_PREFIX + r"([a-z]+)_", name)
    return match.group(1) if match else "other"


def check_spare_clusters(report, design, wanted):
    """Spare clusters by number, mix and region."""
    die = design["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    clusters = {}
    for name, (master, place) in design["components"].items():
        match = SPARE_CLUSTER.match(name)
        if name.startswith(SPARE_PREFIX):
            key = match.group(0)[:-1] if match else name
            clusters.setdefault(key, []).append((master, place, match.group(1) if match else None))

    # The regions of the spare placement: south arm below 0.4 H, narrow arm
    # east of the notch wall, corridor between
    def region_at(place):
        x, y, _ = place
        if y < NOTCH_HEIGHT_SHARE * height:
            return "south"
        return "arm" if x >= (1 - NOTCH_WIDTH_SHARE) * width else "corridor"

    mixed, misplaced, regions = [], [], {region: 0 for region in SPARE_REGIONS}
    for key, cells in sorted(clusters.items()):
        mix = {}
        for master, _, _ in cells:
            mix[master] = mix.get(master, 0) + 1
        if mix != SPARE_MIX:
            mixed.append(key)
        named = cells[0][2]
        flops = [place for master, place, _ in cells if FLOP.match(master) and place]
        where = {region_at(place) for _, place, _ in cells if place}
        if named not in regions or where != {named} or not flops:
            misplaced.append(key)
        else:
            regions[named] += 1
    empty = [region for region, number in regions.items() if number == 0]
    good = len(clusters) == wanted and not mixed and not misplaced and not empty
    report.item(good, "spare clusters",
                f"{len(clusters)} of {wanted}, "
                + ", ".join(f"{region} {number}" for region, number in regions.items())
                + (f", {counted(len(mixed), 'cluster')} not of the mix ({', '.join(mixed[:3])})" if mixed
                   else ", every cluster of the mix")
                + (f", {counted(len(misplaced), 'cluster')} outside its region or without a placed flop "
                   f"({', '.join(misplaced[:3])})" if misplaced else ", every cluster in its region")
                + (f", no cluster in {', '.join(empty)}" if empty else ""))


def check_pin_copy(report, design, reference, reference_name):
    """Signal pins and their order against a reference layout."""
    def signal_pins(layout):
        return [name for name, (use, _, _) in layout["pins"].items() if use not in ("POWER", "GROUND")]

    def difference(ours, theirs):
        if len(ours) != len(theirs):
            return f"{len(ours)} ports, reference {len(theirs)}"
        for port, other in zip(ours, theirs):
            layers = [shape[1] for shape in port["shapes"]]
            other_layers = [shape[1] for shape in other["shapes"]]
            for what, mine, wanted in (("layer", layers, other_layers),
                                       ("shape", port["shapes"], other["shapes"]),
                                       ("location", port["location"], other["location"]),
                                       ("orientation", port["orientation"], other["orientation"])):
                if mine != wanted:
                    return f"{what} {fmt(mine)}, reference {fmt(wanted)}"
        return None

    def fmt(value):
        if isinstance(value, tuple) and all(isinstance(number, float) for number in value):
            return "({:.3f}, {:.3f}) um".format(*value)
        if isinstance(value, list):
            return " ".join(" ".join(shape) if isinstance(shape, tuple) else shape for shape in value)
        return str(value)

    ours, theirs = signal_pins(design), signal_pins(reference)
    differences = []
    for name in theirs:
        text = difference(design["pin_ports"][name], reference["pin_ports"][name]) \
            if name in design["pins"] else "missing"
        if text:
            differences.append(f"{name} {text}")
    differences += [f"{name} not in the reference" for name in ours if name not in reference["pins"]]

    # Order of the PINS entries that both layouts have
    common = [name for name in ours if name in reference["pins"]]
    wanted = [name for name in theirs if name in design["pins"]]
    moved = next((index for index, (mine, other) in enumerate(zip(common, wanted)) if mine != other), None)
    if moved is not None:
        differences.append(f"{common[moved]} out of order, entry {ours.index(common[moved]) + 1} "
                           f"where the reference has {wanted[moved]}")
    report.item(not differences, "pins",
                f"{len(ours)} pins equal to {reference_name}" if not differences else
                f"{counted(len(differences), 'pin')} differing from {reference_name}, first {differences[0]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a layout to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow settings (config.mk), then any files that override them")
    parser.add_argument("--floorplan", required=True, help="DEF at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of cells and SRAMs")
    parser.add_argument("--pins-from", metavar="DEF", help="layout whose signal pins the placed DEF must keep")
    parser.add_argument("--eco-map", metavar="JSON", help="ECO map that lists the spares in use")
    parser.add_argument("--spare-clusters", metavar="COUNT", type=int,
                        help="spare clusters of release 2.0's mix that the placed DEF must hold")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        lef_pins = read_lef_pins(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_outline(report, placed, settings)
        check_utilization(report, floorplan, placed, sizes, settings)
        check_macros(report, placed, sizes, settings)
        check_pins(report, placed, sizes)
        check_layers(report, placed, settings)
        check_scan(report, placed, lef_pins, sizes, read_eco_spares(args.eco_map) if args.eco_map else None)
        if args.spare_clusters is not None:
            check_spare_clusters(report, placed, args.spare_clusters)
        if args.pins_from:
            check_pin_copy(report, placed, read_def(args.pins_from), args.pins_from)
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        report.item(False, "check", f"could not run: {type(error).__name__} {error}")
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
