#!/usr/bin/env python3
"""Hold a placed tdma_cluster or tdma_copy to its floorplan and scan targets."""

import argparse
import re
import sys

# Floorplan targets
CHANNEL_MAX_UM = 12.0
BLOCK_ASPECT = 1.4
PARTITION_ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
OUTLINES = ("A", "B")
PARTITION_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
TAP_DISTANCE_UM = 30.0
ROW_HEIGHT = 0.27

# Outline B: die areas, and the spine as a strip of its own between the columns
PARTITION_AREA_MAX_UM2 = 15100.0
BLOCK_AREA_MAX_UM2 = 77000.0
STRIP_WIDTH_MIN_UM = 18.0
STRIP_WIDTH_MAX_UM = 30.0

# Scan targets (chains 4k to 4k+3 in partition k, 16 to 19 in the spine)
SCAN_CHAINS = 20
PARTITION_CHAINS = 4
SPINE_CHAINS = 4

# Layers
TOP_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYERS = {"M8", "M9"}
PARTITION_TOP_LAYER = 6

CORE_PREFIXES = ("cmd_", "spad_", "bar_")


# Items that may stand as listed misses, and their rows in the pending list
PENDING_KEYS = {"block aspect": "tdma_cluster_aspect", "partition aspect": "tdma_copy_aspect"}


def read_pending(path):
    """Rows of a pending list: key, then two or more spaces, then the reason."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"(\S+)\s{2,}(\S.*)$", line.rstrip("\n"))
            if not match:
                raise ValueError("%s line %d: cannot read the row" % (path, number))
            rows[match.group(1)] = match.group(2)
    return rows


class Report:
    def __init__(self, pending=None):
        self.failed = 0
        self.passed = 0
        self.missed = 0
        self.pending = pending or {}

    def item(self, name, good, detail, figure=None):
        """A failed item is a listed miss only where its pending row opens with the figure measured."""
        key = PENDING_KEYS.get(name)
        reason = self.pending.get(key) if key else None
        if good:
            state = "PASS"
            self.passed += 1
        elif figure is not None and reason is not None and reason.split()[0] == figure:
            state = "MISS"
            detail += "; listed as %s" % key
            self.missed += 1
        else:
            state = "FAIL"
            if reason is not None:
                detail += "; %s lists %s" % (key, reason.split()[0])
            self.failed += 1
        print("%s  %-24s %s" % (state, name, detail))


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


# LEF: macro sizes, classes, pins and their shapes in microns
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "rects": [], "use": "SIGNAL", "direction": ""}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
            elif words[0] == "OBS":
                pin = None
    return macros


# DEF: die, rows, components, pins, blockages, nets and supply stripes in microns
def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    name = re.search(r"^DESIGN (\S+)", text, re.M)
    design["name"] = name.group(1) if name else ""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if die:
        design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(8))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    design["unread_rows"] = len(re.findall(r"^ROW ", text, re.M)) - len(design["rows"])

    section = section_of(text, "COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
        if not place:
            continue
        status = place.group(1)
        location = None
        if place.group(2) is not None:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale)
        design["components"][match.group(1)] = {"master": match.group(2), "status": status,
                                                "at": location, "orient": place.group(4)}

    section = section_of(text, "PINS")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        special = "+ SPECIAL" in body
        pin = {"net": match.group(2), "layer": layer.group(1) if layer else None, "special": special,
               "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
               "rect": tuple(int(value) / scale for value in layer.groups()[1:]) if layer else None}
        design["pins"][match.group(1)] = pin

    section = section_of(text, "BLOCKAGES")
    for match in re.finditer(r"- PLACEMENT(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        design["blockages"].append(tuple(int(value) / scale for value in match.groups()))

    section = section_of(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    section = section_of(text, "SPECIALNETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        shapes = re.findall(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", match.group(2))
        design["special"][match.group(1)] = shapes

    return design


def section_of(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    end = text.find("END %s" % name, start.end())
    return text[start.end():end]


def read_config(path, outline):
    """Exported settings of the chosen outline.

    Conditionals on anything but OUTLINE are read through both branches, the
    last assignment winning, as make would with the branch not known here.
    """
    settings = {}
    conditions = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "else" and len(words) > 1:
            keyword = "else if"
        if keyword in ("ifeq", "ifneq", "ifdef", "ifndef", "else if"):
            test = re.match(r"\s*(?:else\s+)?(ifeq|ifneq)\s*\(\s*\$\(OUTLINE\)\s*,\s*(\w*)\s*\)\s*(#.*)?$", line)
            if "OUTLINE" in line and not test:
                raise ValueError("%s line %d: cannot read the outline condition" % (path, number))
            taken = None
            if test:
                taken = (test.group(2) == outline) == (test.group(1) == "ifeq")
            if keyword == "else if":
                if not conditions:
                    raise ValueError("%s line %d: else without if" % (path, number))
                previous = conditions.pop()
                if previous["outline"] != (taken is not None):
                    raise ValueError("%s line %d: else if mixes OUTLINE with other conditions" % (path, number))
                if taken is not None:
                    taken = taken and not previous["done"]
                    conditions.append({"outline": True, "taking": taken, "done": previous["done"] or taken})
                else:
                    conditions.append(previous)
            else:
                conditions.append({"outline": taken is not None, "taking": taken is not False,
                                   "done": taken is True})
            continue
        if keyword == "else":
            if not conditions:
                raise ValueError("%s line %d: else without if" % (path, number))
            if conditions[-1]["outline"]:
                conditions[-1]["taking"] = not conditions[-1]["done"]
                conditions[-1]["done"] = True
            continue
        if keyword == "endif":
            if not conditions:
                raise ValueError("%s line %d: endif without if" % (path, number))
            conditions.pop()
            continue
        if not all(condition["taking"] for condition in conditions):
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    if conditions:
        raise ValueError("%s: %d conditionals left open" % (path, len(conditions)))
    return settings


def read_sources(path):
    text = open(path).read()
    sources = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, text, re.S)
        if block:
            sources[net] = [(float(x), float(y)) for x, y in
                            re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', block.group(1))]
    return sources


def box_of(component, macro):
    """Placed box of an instance; R0, MY, MX and R180 keep the master's size."""
    x, y = component["at"]
    width, height = macro["size"]
    return (x, y, x + width, y + height)


def pin_point(component, macro, pin_name):
    """Centre of a master pin's first shape, placed with the instance's orientation."""
    layer, x0, y0, x1, y1 = macro["pins"][pin_name]["rects"][0]
    width, height = macro["size"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return layer, component["at"][0] + x, component["at"][1] + y


def overlap(first, second):
    slack = 1e-3
    return (first[0] < second[2] - slack and second[0] < first[2] - slack
            and first[1] < second[3] - slack and second[1] < first[3] - slack)


def check_top(design, macros, settings, sources, report, outline):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    tolerance = ASPECT_TOLERANCE

    # Block shape
    aspect = die_height / die_width
    report.item("block aspect", abs(aspect / BLOCK_ASPECT - 1) <= tolerance,
                "%.1f x %.1f um, height / width %.3f (target %.1f within %d%%)"
                % (die_width, die_height, aspect, BLOCK_ASPECT, round(tolerance * 100)), "%.3f" % aspect)
    if outline == "B":
        area = die_width * die_height
        report.item("block die area", area <= BLOCK_AREA_MAX_UM2,
                    "%.0f um2 (at most %.0f)" % (area, BLOCK_AREA_MAX_UM2))

    # Partitions and their orientation
    partitions = {name: comp for name, comp in design["components"].items() if comp["master"] == "tdma_copy"}
    if len(partitions) != 4 or "tdma_copy" not in macros:
        report.item("partitions", False, "found %d tdma_copy instances, LEF %s"
                    % (len(partitions), "read" if "tdma_copy" in macros else "missing"))
        return
    macro = macros["tdma_copy"]
    width, height = macro["size"]
    check_partition_shape(width, height, report, outline)

    boxes = {name: box_of(comp, macro) for name, comp in partitions.items()}
    centre_x = (die[0] + die[2]) / 2
    for name, comp in sorted(partitions.items()):
        left = boxes[name][2] <= centre_x
        want = "FN" if left else "N"
        report.item("orientation " + name, comp["orient"] == want and comp["status"] == "FIXED",
                    "%s %s, %s column wants %s" % (comp["orient"], comp["status"].lower(),
                                                   "left" if left else "right", "MY" if left else "R0"))

    # Channels between facing partitions
    # In outline B the columns face each other across the spine's strip,
    # which is held to its own width below instead of the channel limit.
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a, b):
                report.item("channel %s %s" % (first, second), False, "the partitions overlap")
                continue
            rows_meet = min(a[3], b[3]) > max(a[1], b[1])
            columns_meet = min(a[2], b[2]) > max(a[0], b[0])
            if rows_meet and outline == "B":
                continue
            if rows_meet:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                kind = "spine channel"
            elif columns_meet:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                kind = "pair channel"
            else:
                continue
            report.item("%s %s %s" % (kind, first, second), 0 < gap <= CHANNEL_MAX_UM,
                        "%.3f um (at most %.1f)" % (gap, CHANNEL_MAX_UM))

    # Keep-outs: a blockage over each partition and no cell on one
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    for name, box in sorted(boxes.items()):
        kept = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        covered = any(b[0] <= kept[0] + 1e-3 and b[1] <= kept[1] + 1e-3 and b[2] >= kept[2] - 1e-3
                      and b[3] >= kept[3] - 1e-3 for b in design["blockages"])
        report.item("blockage " + name, covered, "placement blockage over the partition and its %.2f / %.2f um halo"
                    % (halo_x, halo_y))
    intruders = []
    unknown = set()
    for name, comp in design["components"].items():
        if comp["master"] == "tdma_copy" or comp["at"] is None:
            continue
        cell = macros.get(comp["master"])
        if cell is None or cell["size"] is None:
            unknown.add(comp["master"])
            continue
        cell_box = box_of(comp, cell)
        for box in boxes.values():
            if overlap(cell_box, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)):
                intruders.append(name)
                break
    report.item("cells off partitions", not intruders and not unknown,
                "%d cells on a partition or its halo%s%s" % (len(intruders), (", such as " + intruders[0]) if intruders else "",
                                                              (", no LEF for " + ", ".join(sorted(unknown))) if unknown else ""))

    # Rows in the channels, and a tap near every placed cell of a row
    taps = {}
    for comp in design["components"].values():
        cell = macros.get(comp["master"])
        if cell and "WELLTAP" in cell["class"] and comp["at"]:
            taps.setdefault(round(comp["at"][1], 3), []).append(comp["at"][0])
    if outline == "A":
        spine_x0 = min(box[2] for box in boxes.values() if box[2] <= centre_x)
        spine_x1 = max(box[0] for box in boxes.values() if box[0] >= centre_x)
        channel_rows = [row for row in design["rows"] if row[0] >= spine_x0 - 1e-3 and row[2] <= spine_x1 + 1e-3]
        report.item("spine channel rows", len(channel_rows) > 0,
                    "%d rows of %.2f um between the columns" % (len(channel_rows), spine_x1 - spine_x0))
    else:
        check_strip(design, boxes, centre_x, settings, report)
    bare = []
    far = []
    for row in design["rows"]:
        inside = sorted(x for x in taps.get(round(row[1], 3), []) if row[0] - 1e-3 <= x <= row[2])
        if not inside:
            bare.append(row)
        elif inside[0] - row[0] > TAP_DISTANCE_UM or row[2] - inside[-1] > TAP_DISTANCE_UM + 0.2 \
                or any(b - a > 2 * TAP_DISTANCE_UM for a, b in zip(inside, inside[1:])):
            far.append(row)
    report.item("taps", not bare and not far, "%d rows, %d without a tap, %d with a place over %.0f um from one"
                % (len(design["rows"]), len(bare), len(far), TAP_DISTANCE_UM))

    # Pin sides
    misplaced = []
    counted = 0
    for port, pin in design["pins"].items():
        if pin["special"]:
            continue
        counted += 1
        if pin["at"] is None:
            misplaced.append(port + " (unplaced)")
            continue
        x, y = pin["at"]
        core = re.match(r"core(\d)_(\S+)", port)
        if core:
            instance = "u_part" + core.group(1)
            box = boxes.get(instance)
            side_x = die[0] if box and box[2] <= centre_x else die[2]
            inside = box is not None and box[1] <= y <= box[3]
            if abs(x - side_x) > 0.5 or not inside:
                misplaced.append(port)
                continue
            member = core.group(2)
            if member in macro["pins"] and macro["pins"][member]["rects"]:
                layer, _, pin_y = pin_point(partitions[instance], macro, member)
                if abs(pin_y - y) > 0.002 or layer != pin["layer"]:
                    misplaced.append(port + " (not level with its partition pin)")
            continue
        if port.startswith("net_") or port in ("clk", "rst_n"):
            edge = die[1]
        elif port.startswith(("ahb_", "scan_")) or port in ("hclk", "hresetn", "test_mode", "scan_en"):
            edge = die[3]
        else:
            misplaced.append(port + " (no side is planned for it)")
            continue
        if abs(y - edge) > 0.5:
            misplaced.append(port)
    report.item("pin sides", not misplaced and counted > 0,
                "%d ports, %d off their edge%s" % (counted, len(misplaced), (", such as " + misplaced[0]) if misplaced else ""))
    clock = design["pins"].get("clk")
    if clock and clock["at"]:
        report.item("clock entry", abs(clock["at"][0] - centre_x) <= 2.0 and abs(clock["at"][1] - die[1]) <= 0.5,
                    "clk at (%.2f, %.2f), bottom centre is x = %.2f" % (clock["at"][0], clock["at"][1], centre_x))
    else:
        report.item("clock entry", False, "clk has no placed pin")

    # Scan: partition chains on their ports, spine chains stitched
    unwired = []
    for index in range(4):
        instance = "u_part%d" % index
        for bit in range(PARTITION_CHAINS):
            for direction in ("scan_in", "scan_out"):
                port = "%s[%d]" % (direction, index * PARTITION_CHAINS + bit)
                pin = "%s[%d]" % (direction, bit)
                if not reaches(design, port, instance, pin):
                    unwired.append("%s to %s/%s" % (port, instance, pin))
    scan_ports = [port for port in design["pins"] if port.startswith(("scan_in[", "scan_out["))]
    report.item("scan ports", len(scan_ports) == 2 * SCAN_CHAINS and not unwired,
                "%d scan ports (want %d), %d partition chain ends not on their port%s"
                % (len(scan_ports), 2 * SCAN_CHAINS, len(unwired), (", such as " + unwired[0]) if unwired else ""))
    check_chains(design, report, "spine chains", SCAN_CHAINS - SPINE_CHAINS, SPINE_CHAINS)

    # Routing layers and supply
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.item("signal layers", layer_number(top) == TOP_SIGNAL_LAYER and settings.get("MIN_ROUTING_LAYER") == "M2",
                "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s (top signals end at M%d)"
                % (settings.get("MIN_ROUTING_LAYER"), top, TOP_SIGNAL_LAYER))
    high = [pin for pin in macro["pins"].values() for rect in pin["rects"] if layer_number(rect[0]) > PARTITION_TOP_LAYER]
    report.item("partition layers", not high, "%d partition pin shapes above M%d" % (len(high), PARTITION_TOP_LAYER))
    supply_pins = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {rect[0] for name in supply_pins for rect in macro["pins"][name]["rects"]}
    report.item("partition supply pins", supply_layers == {"M6"}, "supply pins on %s" % ", ".join(sorted(supply_layers)))
    for net in ("VDD", "VSS"):
        shapes = design["special"].get(net, [])
        layers = {shape[0] for shape in shapes}
        straps = [(int(shape[2]) / design["units"], float(shape[1]) / design["units"])
                  for shape in shapes if shape[0] == "M9"]
        missing = [point for point in sources.get(net, [])
                   if not any(abs(point[0] - x) <= width / 2 for x, width in straps)]
        outside = 0
        for layer, width, x0, y0, x1, y1 in shapes:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2 / design["units"]
            xs = sorted((int(x0) / design["units"], int(x1) / design["units"]))
            ys = sorted((int(y0) / design["units"], int(y1) / design["units"]))
            if x0 == x1:
                xs = [xs[0] - half, xs[1] + half]
            else:
                ys = [ys[0] - half, ys[1] + half]
            if xs[0] < die[0] - 1e-3 or ys[0] < die[1] - 1e-3 or xs[1] > die[2] + 1e-3 or ys[1] > die[3] + 1e-3:
                outside += 1
        report.item("supply " + net, TOP_SUPPLY_LAYERS <= layers and sources.get(net) and not missing and not outside,
                    "layers %s, %d straps outside the die, %d bumps, %d not on an M9 strap of the net"
                    % (", ".join(sorted(layers)), outside, len(sources.get(net, [])), len(missing)))


def check_partition_shape(width, height, report, outline):
    tolerance = ASPECT_TOLERANCE
    aspect = height / width
    report.item("partition aspect", abs(aspect / PARTITION_ASPECT - 1) <= tolerance,
                "%.1f x %.1f um, height / width %.3f (target %.1f within %d%%)"
                % (width, height, aspect, PARTITION_ASPECT, round(tolerance * 100)), "%.3f" % aspect)
    if outline == "B":
        area = width * height
        report.item("partition die area", area <= PARTITION_AREA_MAX_UM2,
                    "%.0f um2 (at most %.0f)" % (area, PARTITION_AREA_MAX_UM2))


def check_strip(design, boxes, centre_x, settings, report):
    """Outline B: the strip's width, and the gap from each partition to the strip's rows."""
    left = {name: box for name, box in boxes.items() if box[2] <= centre_x}
    right = {name: box for name, box in boxes.items() if box[0] >= centre_x}
    if not left or not right or len(left) + len(right) != len(boxes):
        report.item("strip width", False, "%d partitions left of the centre, %d right of it, %d across it"
                    % (len(left), len(right), len(boxes) - len(left) - len(right)))
        return
    strip_x0 = max(box[2] for box in left.values())
    strip_x1 = min(box[0] for box in right.values())

    # Width, between every pair of partitions facing across the strip
    widths = []
    for first, a in sorted(left.items()):
        for second, b in sorted(right.items()):
            if min(a[3], b[3]) > max(a[1], b[1]):
                widths.append((b[0] - a[2], first, second))
    configured = settings.get("SPINE_CHANNEL_UM")
    try:
        target = float(configured)
    except (TypeError, ValueError):
        target = None
    good = (target is not None and len(widths) == len(left) == len(right)
            and all(abs(width - target) <= 1e-3 and STRIP_WIDTH_MIN_UM <= width <= STRIP_WIDTH_MAX_UM
                    for width, _, _ in widths))
    report.item("strip width", good, "%s (SPINE_CHANNEL_UM %s, %.0f to %.0f um)"
                % (", ".join("%.3f um between %s and %s" % item for item in widths) or "no partitions face each other",
                   configured, STRIP_WIDTH_MIN_UM, STRIP_WIDTH_MAX_UM))

    # Gap to the nearest row of the strip, at every row height beside the partition
    for name, box in sorted(boxes.items()):
        on_left = name in left
        edge = box[2] if on_left else box[0]
        heights = sorted({round(row[1], 3) for row in design["rows"]
                          if row[1] >= box[1] - 1e-3 and row[1] + ROW_HEIGHT <= box[3] + 1e-3})
        worst = 0.0
        bare = []
        for height in heights:
            segments = [row for row in design["rows"] if abs(row[1] - height) < 1e-3
                        and row[2] > strip_x0 + 1e-3 and row[0] < strip_x1 - 1e-3]
            if not segments:
                bare.append(height)
                continue
            if on_left:
                distance = min(max(0.0, row[0] - edge) for row in segments)
            else:
                distance = min(max(0.0, edge - row[2]) for row in segments)
            worst = max(worst, distance)
        if bare:
            detail = "%d of %d row heights beside it without a row in the strip, such as y = %.3f" \
                % (len(bare), len(heights), bare[0])
        elif not heights:
            detail = "no row height beside it"
        else:
            detail = "%.3f um at most from its edge to a strip row, over %d row heights (at most %.1f)" \
                % (worst, len(heights), CHANNEL_MAX_UM)
        report.item("strip gap " + name, heights and not bare and worst <= CHANNEL_MAX_UM, detail)


def reaches(design, port, instance, pin, depth=32):
    """The port's net, directly or through buffers or inverters, ends on the instance pin.

    Timing repair put 13 buffers, and on route rM 17, on the 300 um from a
    lower partition's scan_out to its port at the top edge, hence the depth.
    """
    if "net_of" not in design:
        design["net_of"] = {end: net for net, ends in design["nets"].items() for end in ends}
    net = design["net_of"].get(("PIN", port))
    seen = set()
    frontier = [net] if net else []
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            seen.add(net)
            ends = design["nets"][net]
            if (instance, pin) in ends:
                return True
            for cell, _ in ends:
                component = design["components"].get(cell)
                if component is None or not component["master"].startswith(("BUF", "HB", "INV")):
                    continue
                for side in ("A", "Y"):
                    other = design["net_of"].get((cell, side))
                    if other is not None and other not in seen:
                        following.append(other)
        frontier = following
    return False


def follow(design, net, wanted, through=("BUF", "HB", "INV", "CKINV"), depth=16):
    """Ends of kind wanted (a pin name, or PIN for ports) on the net or behind a few buffers.

    Repair can put a dozen buffers or inverters on the long wire from a
    chain's last flop to its port, hence the depth.
    """
    found = []
    seen = set()
    frontier = [net]
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in design["nets"][net]:
                if (cell == "PIN" and wanted == "PIN") or (cell != "PIN" and pin == wanted):
                    found.append((cell, pin))
                    continue
                component = design["components"].get(cell)
                if component is None or pin not in ("A", "B") or not component["master"].startswith(through):
                    continue
                output = design["net_of"].get((cell, "Y"))
                if output is not None:
                    following.append(output)
        frontier = following
    return found


def trace_chain(design, start, end):
    """Flops on the chain from port start to port end, and what stops it if it breaks."""
    if "net_of" not in design:
        design["net_of"] = {item: net for net, ends in design["nets"].items() for item in ends}
    net = design["net_of"].get(("PIN", start))
    flops = 0
    while net is not None and flops <= 100000:
        sinks = follow(design, net, "SI")
        if len(sinks) > 1:
            return flops, "forks after %d flops" % flops
        if not sinks:
            ports = follow(design, net, "PIN", through=("BUF", "HB", "INV", "CKINV", "AND"))
            if ("PIN", end) in ports:
                return flops, ""
            return flops, "ends after %d flops away from %s" % (flops, end)
        flop = sinks[0][0]
        flops += 1
        net = design["net_of"].get((flop, "QN")) or design["net_of"].get((flop, "Q"))
    return flops, "breaks after %d flops" % flops


def check_chains(design, report, name, first, count):
    lengths = []
    broken = []
    for index in range(first, first + count):
        flops, fault = trace_chain(design, "scan_in[%d]" % index, "scan_out[%d]" % index)
        lengths.append(flops)
        if fault or not flops:
            broken.append("chain %d %s" % (index, fault or "holds no flop"))
    report.item(name, not broken, "%d chains of %s flops%s"
                % (count, ", ".join(str(length) for length in lengths), ("; " + broken[0]) if broken else ""))


def check_partition(design, macros, settings, report, outline):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check_partition_shape(width, height, report, outline)

    area = 0.0
    unknown = set()
    for comp in design["components"].values():
        cell = macros.get(comp["master"])
        if cell is None or cell["size"] is None:
            unknown.add(comp["master"])
            continue
        area += cell["size"][0] * cell["size"][1]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + ROW_HEIGHT)
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.item("utilization", not unknown and abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                "%.1f%% of the core in cells, taps and macros (target %.0f%% within %.0f point%s)%s"
                % (utilization * 100, PARTITION_UTILIZATION * 100, UTILIZATION_TOLERANCE * 100,
                   "" if round(UTILIZATION_TOLERANCE * 100) == 1 else "s",
                   (", no LEF for " + ", ".join(sorted(unknown))) if unknown else ""))

    srams = [(name, comp) for name, comp in design["components"].items()
             if comp["master"].startswith(("fakeram", "fakeregfile"))]
    wrong = [name for name, comp in srams if comp["orient"] not in ("N", "FN")]
    report.item("macro orientation", len(srams) == 6 and not wrong,
                "%d SRAM macros, %d not R0 or MY" % (len(srams), len(wrong)))

    misplaced = []
    for port, pin in design["pins"].items():
        if pin["special"] or pin["at"] is None:
            continue
        # A pin is on its edge when its shape reaches the edge; spine-side pins are long strips
        x, y = pin["at"]
        left, right = x, x
        if pin["rect"] is not None:
            left, right = x + pin["rect"][0], x + pin["rect"][2]
        core = port.startswith(CORE_PREFIXES)
        distance = abs(right - die[2]) if core else abs(left - die[0])
        if distance > 3.5:
            misplaced.append(port)
    clock = design["pins"].get("clk")
    middle = clock is not None and clock["at"] is not None and abs(clock["at"][1] - (die[1] + die[3]) / 2) <= 2.0
    report.item("pin sides", not misplaced and middle, "%d ports off their edge, clk %s the middle of the west edge"
                % (len(misplaced), "at" if middle else "not at"))
    report.item("partition layers", layer_number(settings.get("MAX_ROUTING_LAYER", "")) == PARTITION_TOP_LAYER,
                "MAX_ROUTING_LAYER %s (partitions end at M%d)" % (settings.get("MAX_ROUTING_LAYER"), PARTITION_TOP_LAYER))
    check_chains(design, report, "partition chains", 0, PARTITION_CHAINS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--signoff", help="the level's sign-off configuration, for its bump sources")
    parser.add_argument("--outline", required=True, choices=OUTLINES,
                        help="floorplan outline of both levels (flow/outline.mk)")
    parser.add_argument("--pending", help="the pending list, whose rows may list an aspect as a miss at its figure")
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef(args.lef)
    report = Report()
    try:
        report.pending = read_pending(args.pending) if args.pending else {}
        settings = read_config(args.config, args.outline)
    except ValueError as error:
        report.item("config", False, str(error))
    else:
        if design["die"] is None or not design["components"]:
            report.item("layout", False, "%s has no die or no components" % args.def_file)
        elif design["unread_rows"]:
            report.item("layout", False, "%s has %d ROW lines that cannot be read" % (args.def_file, design["unread_rows"]))
        elif design["name"] == "tdma_cluster":
            check_top(design, macros, settings, read_sources(args.signoff) if args.signoff else {}, report,
                      args.outline)
        elif design["name"] == "tdma_copy":
            check_partition(design, macros, settings, report, args.outline)
        else:
            report.item("layout", False, "no floorplan targets for design %s" % design["name"])
    print("%d passed, %d listed misses, %d failed" % (report.passed, report.missed, report.failed))
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
