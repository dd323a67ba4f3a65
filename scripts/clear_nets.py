#!/usr/bin/env python3
"""The nets of the own GDS checks' misses, for the flow's clearing stage (flow/lib/clear.tcl).

    $PYTHON_EXE scripts/clear_nets.py --def DEF --antenna LOG --macros LOG --tlef TECH_LEF --out LIST
        [--lef LEF ...] [--max-diodes N]

The stage writes a DEF and a GDS of the routed database and runs scripts/check_gds_antenna.py and
scripts/check_gds_macros.py on them. This script reads the DEF with its net names, as the GDS writer of the flow
(flow/are/gds.py) does, and turns each MISS line of the two logs into a line of LIST:
  - "antenna NET LAYER DIODES X Y": the net whose block wire holds the check's wire point on LAYER, the number of
    diodes (sky130_fd_sc_hd__diode_2) that bring the piece's diffusion to where the technology LEF's limit is 10%
    above the piece's ratio, at most --max-diodes (48 by default, 20.9 um2, for a limit of about 11,000 on met2
    to met5), and the piece's largest gate at (X, Y) um;
  - "macro NET RULE": each net with a block wire or via within 0.5 um of a marker of the kit's rules inside an
    SRAM outline.
An antenna miss without a wire point or a net there, and a marker without a block net near it, are printed
("clear_nets: no net for: ...") and left to the final checks. A MISS line that cannot be read, or a log
without its closing PASS or FAIL line, stops the script with status 1.
"""
import argparse
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gds_antenna import limit, read_tech  # noqa: E402

DIODE_MASTER = "sky130_fd_sc_hd__diode_2"
MARGIN_RATIO = 1.1
NEAR_UM = 0.5
LAYERS = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20),
          "mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
ROUTING = ["met1", "met2", "met3", "met4", "met5"]
NET_PROPERTY = 1
ANTENNA = re.compile(r"^MISS antenna/(\w+): ratio (\d+) against (\d+) at \(([-0-9.]+), ([-0-9.]+)\) um, .*"
                     r"diffusion ([0-9.]+) um2, wire at (?:\(([-0-9.]+), ([-0-9.]+)\) um|none)$")
MACRO = re.compile(r"^MISS macro-drc/(\S+): at \(([-0-9.]+), ([-0-9.]+)\); \(([-0-9.]+), ([-0-9.]+)\) um, ")


def fail(message):
    print(f"FAIL clear_nets: {message}")
    sys.exit(1)


def read_def(def_path, lef_paths):
    """The DEF as a layout, with each wire's net name as a property, through the platform's layer map."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd")
    technology = db.Technology()
    technology.load(os.path.join(platform, "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_blockages = False
    options.lefdef_config.net_property_name = NET_PROPERTY
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def nets_near(layout, top, names, box, vias=True):
    """Net names of the top cell's wires on the layers NAMES that touch BOX (um), and with VIAS those of the via
    instances with a shape on those layers that touch it."""
    found = set()
    search = db.DBox(box.left, box.bottom, box.right, box.top).to_itype(layout.dbu)
    for name in names:
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            continue
        for shape in top.shapes(index).each_touching(search):
            net = shape.property(NET_PROPERTY)
            if net is not None:
                found.add(str(net))
    # A via's instance carries no net name: its net is that of the wires that touch it.
    for inst in top.each_touching_inst(search) if vias else []:
        if not inst.cell.name.startswith("VIA"):
            continue
        layers = [layout.find_layer(*LAYERS[name]) for name in names]
        if not any(index is not None and not inst.cell.bbox_per_layer(index).empty() for index in layers):
            continue
        for name in ROUTING:
            index = layout.find_layer(*LAYERS[name])
            if index is None:
                continue
            for shape in top.shapes(index).each_touching(inst.bbox()):
                net = shape.property(NET_PROPERTY)
                if net is not None:
                    found.add(str(net))
    return found


def rule_layers(rule):
    """The layers of a deck rule's name (m1.2 is met1, via3.2 is via3 and the metals on both sides)."""
    match = re.match(r"^(m[1-5]|via[2-4]?|li|ct|mcon)\.", rule)
    if not match:
        return list(LAYERS)
    key = match.group(1)
    if key.startswith("m"):
        return ["met" + key[1]]
    if key == "via":
        return ["via", "met1", "met2"]
    if key.startswith("via"):
        level = int(key[3])
        return [key, f"met{level}", f"met{level + 1}"]
    return ["li1", "mcon", "met1"]


def closed(path, label):
    text = open(path).read() if os.path.exists(path) else ""
    if not re.search(rf"^(PASS|FAIL) {label}", text, re.M):
        fail(f"{path} has no closing line of {label}")
    return text.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--antenna", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-diodes", type=int, default=48)
    options = parser.parse_args()
    rules = read_tech(options.tlef)
    diode_area = None
    for path in options.lef:
        text = open(path).read()
        match = re.search(r"^MACRO\s+%s\s*$.*?ANTENNADIFFAREA\s+([0-9.]+)" % DIODE_MASTER, text, re.M | re.S)
        if match:
            diode_area = float(match.group(1))
    if not diode_area:
        fail(f"no ANTENNADIFFAREA of {DIODE_MASTER} in the LEFs")
    antenna_lines = closed(options.antenna, "antenna")
    macro_lines = closed(options.macros, "macro-drc")
    if not os.path.exists(options.def_path):
        fail(f"{options.def_path} is missing")
    layout = read_def(options.def_path, [options.tlef] + options.lef)
    top = layout.top_cell()

    out = []
    for line in antenna_lines:
        if not line.startswith("MISS "):
            continue
        match = ANTENNA.match(line)
        if not match:
            fail(f"unread line: {line}")
        layer, ratio, _, gate_x, gate_y, diffusion, wire_x, wire_y = match.groups()
        nets = set()
        if wire_x is not None:
            point = db.DBox(float(wire_x), float(wire_y), float(wire_x), float(wire_y))
            nets = nets_near(layout, top, [layer], point, vias=False) - {"VDD", "VSS"}
        if not nets:
            print(f"clear_nets: no net for: {line}")
            continue
        # Diffusion for a limit 10% above the ratio, on the table's straight part beyond its last point
        points = rules[layer][1]
        needed = float(ratio) * MARGIN_RATIO
        area = points[-1][0]
        if limit(points, area) >= needed:
            low, high = 0.0, area
            for _ in range(60):
                middle = (low + high) / 2
                low, high = (low, middle) if limit(points, middle) >= needed else (middle, high)
            area = high
        else:
            (a0, r0), (a1, r1) = points[-2], points[-1]
            area = a1 + (needed - r1) * (a1 - a0) / (r1 - r0)
        diodes = max(1, math.ceil((area - float(diffusion)) / diode_area))
        # Where a short joins nets at the point, each gets the diodes.
        for net in sorted(nets):
            out.append(f"antenna {net} {layer} {min(diodes, options.max_diodes)} {gate_x} {gate_y}")
    for line in macro_lines:
        if not line.startswith("MISS "):
            continue
        match = MACRO.match(line)
        if not match:
            fail(f"unread line: {line}")
        rule = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        box = db.DBox(x0, y0, x1, y1).enlarged(NEAR_UM, NEAR_UM)
        nets = nets_near(layout, top, rule_layers(rule), box)
        nets.discard("VDD")
        nets.discard("VSS")
        if not nets:
            print(f"clear_nets: no net for: {line}")
        for net in sorted(nets):
            out.append(f"macro {net} {rule}")
    with open(options.out, "w") as stream:
        stream.write("".join(entry + "\n" for entry in out))
    print(f"clear_nets: {sum(1 for e in out if e.startswith('antenna'))} antenna pieces, "
          f"{sum(1 for e in out if e.startswith('macro'))} nets at SRAM markers, written to {options.out}")


if __name__ == "__main__":
    main()
