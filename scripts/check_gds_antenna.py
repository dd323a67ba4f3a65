#!/usr/bin/env python3
"""Partial antenna ratios of a block's GDS, with the metal and gates inside cells and SRAMs.

    $PYTHON_EXE scripts/check_gds_antenna.py --gds GDS --top TOP --tlef TECH_LEF [--def DEF --lef LEF ...]
        [--threads N]

The router's antenna check reads each cell and macro by its LEF pins, and counts a driver's or a diode's
diffusion for a net's every wire. This check reads the merged GDS instead. For each routing layer from li1 to
met5 it joins the shapes of that layer and of all layers below it (diffusion and tap, poly, licon, li1, mcon,
met1, via, ... up to the layer), pin shapes (datatype 16) counted as drawn metal, so that each joined piece
holds exactly the gates, drivers and diodes that the layer's wires reach without a higher metal. For every
piece with a gate (poly over diffusion) the ratio is the layer's side area (perimeter times the technology
LEF's THICKNESS) over the gate area, and the limit is the technology LEF's ANTENNADIFFSIDEAREARATIO at the
piece's diffusion area (diffusion outside the gates, and taps):
  - pieces without diffusion are held to the limit at zero diffusion (400 on met1 to met5, 75 on li1);
  - pieces with diffusion are held to the straight part of the limit above its second point, so that a
    diffusion area under 0.0225 um2 is given a little more than the table allows.
Each piece over its limit is a miss: "MISS antenna/LAYER: ratio R against L at (X, Y) um, INSTANCE, ...,
wire at (X, Y) um", the instance being the DEF component under the piece's largest gate when --def and --lef
are given, and the wire point one inside the piece's largest shape of the layer in the top cell (the block's
own wiring), or "none" where the piece has no such shape.
Cut layers' area ratios (ANTENNADIFFAREARATIO of mcon, via to via4) are not checked here.

Lines: MISS, REPORT, PASS, FAIL. Exit status 1 on any miss or error: a missing file or cell, a layer or
limit missing in the technology LEF, a DEF component whose master has no SIZE, or a failed extraction.
"""
import argparse
import os
import re
import sys
import time

import klayout.db as db

ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
GDS = {"diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44),
       "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
       "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20)}
CUT_BELOW = {"li1": "licon", "met1": "mcon", "met2": "via", "met3": "via2", "met4": "via3", "met5": "via4"}
PIN = 16


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


def read_tech(path):
    """THICKNESS and ANTENNADIFFSIDEAREARATIO PWL of each routing layer."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    rules = {}
    for name in ROUTING:
        match = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (name, name), text, re.M | re.S)
        if not match:
            fail(f"no layer {name} in {path}")
        body = match.group(1)
        thickness = re.search(r"THICKNESS\s+([0-9.]+)\s*;", body)
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not thickness or not pwl:
            fail(f"layer {name} in {path} has no THICKNESS or ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(a), float(r)) for a, r in re.findall(r"\(\s*([0-9.]+)\s+([0-9.]+)\s*\)", pwl.group(1))]
        if len(points) < 3:
            fail(f"layer {name} in {path}: PWL with {len(points)} points")
        rules[name] = (float(thickness.group(1)), points)
    return rules


def read_components(def_path, lef_paths):
    """Instance boxes (um) of the DEF's placed components, from the LEFs' SIZE."""
    sizes = {}
    for path in lef_paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                                               open(path).read(), re.M | re.S):
            sizes[macro] = (float(width), float(height))
    if not os.path.exists(def_path):
        fail(f"{def_path} is missing")
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no COMPONENTS")
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(1)):
        if master not in sizes:
            fail(f"the master {master} of {name} has no SIZE in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((db.DBox(x0, y0, x0 + width, y0 + height), name.replace("\\", "")))
    return boxes


def limit(points, diffusion):
    """The PWL's value at a diffusion area (straight on past its ends)."""
    if diffusion <= points[0][0]:
        return points[0][1]
    for (a0, r0), (a1, r1) in zip(points, points[1:]):
        if diffusion <= a1:
            return r0 + (diffusion - a0) * (r1 - r0) / (a1 - a0)
    (a0, r0), (a1, r1) = points[-2], points[-1]
    return r1 + (diffusion - a1) * (r1 - r0) / (a1 - a0)


def wire_point(region, dbu):
    """A point inside the largest of a piece's shapes in the top cell (the block's own wires), or "none"."""
    polygons = list(region.merged().each())
    if not polygons:
        return "none"
    largest = max(polygons, key=lambda p: p.area())
    piece = largest.decompose_trapezoids(db.Polygon.TD_htrapezoids)[0].bbox()
    centre = piece.center()
    return f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    rules = read_tech(options.tlef)
    components = read_components(options.def_path, options.lef) if options.def_path else []
    if not os.path.exists(options.gds):
        fail(f"{options.gds} is missing")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.gds}")
    dbu = layout.dbu
    for name in ("diff", "poly", "licon", "li1", "mcon", "met1"):
        if layout.find_layer(*GDS[name]) is None:
            fail(f"no {name} layer {GDS[name]} in {options.gds}")

    # Instances by grid, for the name under a gate
    grid = {}
    for box, name in components:
        for gx in range(int(box.left // 20), int(box.right // 20) + 1):
            for gy in range(int(box.bottom // 20), int(box.top // 20) + 1):
                grid.setdefault((gx, gy), []).append((box, name))

    def instance_at(point):
        found = [name for box, name in grid.get((int(point.x // 20), int(point.y // 20)), []) if box.contains(point)]
        return min(found, key=len) if found else "no component"

    misses = 0
    started = time.time()
    for level, metal_name in enumerate(ROUTING):
        layer_start = time.time()
        thickness, points = rules[metal_name]
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = options.threads

        def make(name, with_pins=False):
            region = l2n.make_layer(layout.layer(*GDS[name]), name + "_drawn")
            if with_pins:
                pin = layout.find_layer(GDS[name][0], PIN)
                if pin is not None:
                    region = region + l2n.make_layer(pin, name + "_pin")
                    l2n.register(region, name)
            return region

        diff = make("diff")
        tap = make("tap")
        poly = make("poly")
        licon = make("licon")
        gate = poly & diff
        l2n.register(gate, "gate")
        source_drain = (diff - poly) + tap
        l2n.register(source_drain, "source_drain")
        l2n.connect(gate)
        l2n.connect(poly, gate)
        l2n.connect(source_drain)
        l2n.connect(poly)
        l2n.connect(licon)
        l2n.connect(poly, licon)
        l2n.connect(source_drain, licon)
        below = licon
        metal = None
        for name in ROUTING[:level + 1]:
            metal = make(name, with_pins=True)
            l2n.connect(metal)
            l2n.connect(below, metal)
            if name != metal_name:
                cut = make({"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}[name])
                l2n.connect(cut)
                l2n.connect(metal, cut)
                below = cut
        l2n.extract_netlist()

        # Pass 1: pieces without diffusion against the limit at zero diffusion
        zero_limit = limit(points, 0.0)
        found = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, zero_limit, [source_drain])
        # Pass 2: pieces with diffusion against the table's straight part
        (a1, r1), (a2, r2) = points[-2], points[-1]
        slope = (r2 - r1) / (a2 - a1)
        base = r1 - a1 * slope
        found_diff = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, base, [[source_drain, slope]])
        seen = set()
        layer_misses = 0
        for polygon in list(found.each()) + list(found_diff.each()):
            box = polygon.bbox()
            probe = polygon.point_hull(0) if polygon.num_points_hull() else box.center()
            net = l2n.probe_net(metal, db.DPoint(probe.x * dbu, probe.y * dbu))
            if net is None:
                net = l2n.probe_net(metal, db.DPoint(box.center().x * dbu, box.center().y * dbu))
            if net is None:
                fail(f"{metal_name}: no net under the marker at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")
            key = (net.circuit().name, net.cluster_id)
            if key in seen:
                continue
            seen.add(key)
            gates = l2n.shapes_of_net(net, gate, True)
            gate_area = gates.area() * dbu * dbu
            side = l2n.shapes_of_net(net, metal, True).merged().perimeter() * dbu * thickness
            diffusion = l2n.shapes_of_net(net, source_drain, True).merged().area() * dbu * dbu
            if gate_area <= 0:
                fail(f"{metal_name}: a marker's piece has no gate area")
            ratio = side / gate_area
            allowed = limit(points, diffusion)
            if ratio <= allowed:
                # Pass 2's straight part is above the table only under 0.0225 um2 of diffusion
                continue
            largest = max(gates.each(), key=lambda p: p.area())
            centre = largest.bbox().center()
            where = db.DPoint(centre.x * dbu, centre.y * dbu)
            print(f"MISS antenna/{metal_name}: ratio {ratio:.0f} against {allowed:.0f} at ({where.x:.3f}, {where.y:.3f}) um,"
                  f" {instance_at(where)}, gate area {gate_area:.4f} um2, side area {side:.2f} um2,"
                  f" diffusion {diffusion:.4f} um2, wire at {wire_point(l2n.shapes_of_net(net, metal, False), dbu)}")
            layer_misses += 1
        misses += layer_misses
        print(f"REPORT antenna/{metal_name}: {layer_misses} pieces over the limit, {time.time() - layer_start:.0f} s")
    print(f"REPORT antenna: {options.gds}, layers li1 to met5, {time.time() - started:.0f} s")
    if misses:
        print(f"FAIL antenna: {misses} pieces over the limit")
        sys.exit(1)
    print("PASS antenna: no piece of li1 to met5 over its limit")


if __name__ == "__main__":
    main()
