#!/usr/bin/env python3
"""Write a LEF and a Liberty view of the copy partition's planned outline.

The top is floorplanned on these until the partition's own abstract exists.
Pins follow the partition's pin plan: spine-side ports as M6 strips on the
west edge with clk at its middle, core-side ports on M4 at the east edge, and
VDD and VSS as M6 straps.  Timing is an estimate of registered ports, with
the clock's insertion inside the partition added to every arc, as in a timing
model written from the partition's own layout.
"""

import argparse
import re
import sys

# Routing grid of the kit (um)
M4_PITCH = 0.048
M4_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016

CORE_PIN_DEPTH = 0.5
SUPPLY_WIDTH = 0.544
SUPPLY_PITCH = 10.8

# Registered ports: estimated times at the pin (ps)
SETUP_PS = 80.0
HOLD_PS = 10.0
CLOCK_TO_OUT_PS = 120.0
OUT_SLEW_PS = 30.0
IN_CAP_FF = 1.5

CORE_SIDE = ("cmd_", "spad_", "bar_")


def read_params(text):
    params = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        params[name] = int(value)
    return params


def read_ports(text, module, params):
    body = re.search(r"module\s+%s\b(.*?)\);" % module, text, re.S)
    if not body:
        sys.exit("module %s not found" % module)
    ports = []
    pattern = r"^\s*(input|output)\s+logic\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
    for line in body.group(1).splitlines():
        match = re.match(pattern, line)
        if not match:
            continue
        direction, _, high, low, name = match.groups()
        width = 1
        if high is not None:
            width = eval(high, {}, dict(params)) - eval(low, {}, dict(params)) + 1
        ports.append((name, direction, width))
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, name, direction
        else:
            for index in range(width):
                yield name, "%s[%d]" % (name, index), direction


def on_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def spread(count, low, high, pitch, offset, skip=None):
    """Track positions for count pins evenly over [low, high], avoiding skip."""
    step = (high - low) / count
    places = []
    for index in range(count):
        place = on_track(low + (index + 0.5) * step, pitch, offset)
        if skip is not None and abs(place - skip) < 4 * pitch:
            place += 8 * pitch if place >= skip else -8 * pitch
        places.append(place)
    return places


def write_lef(out, ports, width, height, depth):
    spine = [bit for bit in bits(ports) if not bit[0].startswith(CORE_SIDE) and bit[0] != "clk"]
    core = [bit for bit in bits(ports) if bit[0].startswith(CORE_SIDE)]
    middle = on_track(height / 2, M6_PITCH, M6_OFFSET)

    out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
    out.write("MACRO tdma_copy\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n")
    out.write("  FOREIGN tdma_copy 0 0 ;\n  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;\n" % (width, height))

    def pin(name, direction, layer, box, use="SIGNAL"):
        out.write("  PIN %s\n    DIRECTION %s ;\n    USE %s ;\n" % (name, direction, use))
        out.write("    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s\n"
                  % (layer, *box, name))

    half = 0.016
    pin("clk", "INPUT", "M6", (0, middle - half, depth, middle + half), "CLOCK")
    for (_, name, direction), y in zip(spine, spread(len(spine), 1.0, height - 1.0, M6_PITCH, M6_OFFSET, middle)):
        pin(name, direction.upper(), "M6", (0, y - half, depth, y + half))

    half = 0.012
    for (_, name, direction), y in zip(core, spread(len(core), 1.0, height - 1.0, M4_PITCH, M4_OFFSET)):
        pin(name, direction.upper(), "M4", (width - CORE_PIN_DEPTH, y - half, width, y + half))

    straps = {"VDD": [], "VSS": []}
    y = SUPPLY_PITCH / 2
    while y + SUPPLY_WIDTH < height:
        straps["VDD" if len(straps["VDD"]) == len(straps["VSS"]) else "VSS"].append(y)
        y += SUPPLY_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        out.write("  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n    PORT\n      LAYER M6 ;\n" % (net, use))
        for y in straps[net]:
            out.write("        RECT %.3f %.3f %.3f %.3f ;\n" % (depth + 1.0, y, width - 1.0, y + SUPPLY_WIDTH))
        out.write("    END\n  END %s\n" % net)

    out.write("  OBS\n")
    for layer in ("M1", "M2", "M3", "M5"):
        out.write("    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" % (layer, width, height))
    out.write("    LAYER M4 ;\n      RECT 0 0 %.3f %.3f ;\n" % (width - CORE_PIN_DEPTH - 0.1, height))
    supply = sorted(straps["VDD"] + straps["VSS"])
    low = 0.0
    out.write("    LAYER M6 ;\n")
    for y in supply:
        out.write("      RECT %.3f %.3f %.3f %.3f ;\n" % (depth + 0.2, low, width, y - 0.1))
        low = y + SUPPLY_WIDTH + 0.1
    out.write("      RECT %.3f %.3f %.3f %.3f ;\n" % (depth + 0.2, low, width, height))
    out.write("  END\nEND tdma_copy\n\nEND LIBRARY\n")


def write_lib(out, ports, width, height, corner, insertion):
    out.write("library (tdma_copy_outline_%s) {\n" % corner)
    out.write("  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  capacitive_load_unit (1, ff) ;\n")
    out.write("  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n  leakage_power_unit : \"1pW\" ;\n")
    out.write("  pulling_resistance_unit : \"1kohm\" ;\n  nom_process : 1 ;\n  nom_temperature : 100 ;\n")
    out.write("  nom_voltage : 0.63 ;\n")
    out.write("  cell (tdma_copy) {\n    area : %.3f ;\n    is_macro_cell : true ;\n    dont_use : true ;\n"
              % (width * height))
    out.write("    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }\n")
    out.write("    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }\n")
    buses = sorted({width for _, _, width in ports if width > 1})
    for size in buses:
        out.write("    type (bus%d) { base_type : array ; data_type : bit ; bit_width : %d ; "
                  "bit_from : %d ; bit_to : 0 ; downto : true ; }\n" % (size, size, size - 1))

    def arcs(direction):
        if direction == "input":
            return ("      timing () { related_pin : \"clk\" ; timing_type : setup_rising ;\n"
                    "        rise_constraint (scalar) { values (\"%.1f\") ; }\n"
                    "        fall_constraint (scalar) { values (\"%.1f\") ; } }\n"
                    "      timing () { related_pin : \"clk\" ; timing_type : hold_rising ;\n"
                    "        rise_constraint (scalar) { values (\"%.1f\") ; }\n"
                    "        fall_constraint (scalar) { values (\"%.1f\") ; } }\n"
                    % (SETUP_PS - insertion, SETUP_PS - insertion, HOLD_PS + insertion, HOLD_PS + insertion))
        return ("      timing () { related_pin : \"clk\" ; timing_type : rising_edge ;\n"
                "        cell_rise (scalar) { values (\"%.1f\") ; }\n"
                "        cell_fall (scalar) { values (\"%.1f\") ; }\n"
                "        rise_transition (scalar) { values (\"%.1f\") ; }\n"
                "        fall_transition (scalar) { values (\"%.1f\") ; } }\n"
                % (CLOCK_TO_OUT_PS + insertion, CLOCK_TO_OUT_PS + insertion, OUT_SLEW_PS, OUT_SLEW_PS))

    for name, direction, size in ports:
        body = "      direction : %s ;\n" % direction
        if direction == "input":
            body += "      capacitance : %.2f ;\n" % IN_CAP_FF
        if name == "clk":
            body += "      clock : true ;\n"
        else:
            body += arcs(direction)
        if size == 1:
            out.write("    pin (%s) {\n%s    }\n" % (name, body))
        else:
            out.write("    bus (%s) {\n      bus_type : bus%d ;\n%s    }\n" % (name, size, body))
    out.write("  }\n}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--spine-pin-depth", type=float, default=3.0,
                        help="how far the spine-side M6 pin strips reach inward (um)")
    parser.add_argument("--lef")
    parser.add_argument("--lib")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--insertion", type=float, default=0.0,
                        help="mean register latency behind the clk pin at this corner (ps)")
    args = parser.parse_args()

    params = read_params(open(args.package).read())
    text = open(args.rtl).read()
    params.update(read_params(text))
    ports = read_ports(text, "tdma_copy", params)

    if args.lef:
        with open(args.lef, "w") as out:
            write_lef(out, ports, args.width, args.height, args.spine_pin_depth)
    if args.lib:
        with open(args.lib, "w") as out:
            write_lib(out, ports, args.width, args.height, args.corner, args.insertion)
    print("tdma_copy outline: %.3f x %.3f um, %d ports" % (args.width, args.height, len(ports)))


if __name__ == "__main__":
    main()
