#!/usr/bin/env python3
"""The kit's back-end rules at the SRAMs of a block's GDS.

    $PYTHON_EXE scripts/check_gds_macros.py --gds GDS --top TOP --work DIR [--margin UM] [--band UM]
        [--threads N] [--check-kit]

The sign-off command reads each kit SRAM as a black box, so a via or wire of the block that breaks a rule
against a shape inside the macro is seen only in the merged GDS. This check cuts each SRAM's area, grown by
--band (3 um), out of the GDS with its hierarchy, counts pin (datatype 16) and fill (datatype 28) shapes of
li1 to met5 as drawn metal (datatype 20), and runs the kit's KLayout deck sky130A_mr.drc on the cut with its
back-end rules only (feol=false, beol=true). Every marker that overlaps the inside of an SRAM's outline,
grown by --margin (0 um), is a miss: "MISS macro-drc/RULE: ...". Markers wholly outside are between the
block's own shapes, which the sign-off command judges, or at the cut's edges, where the cut itself makes
shapes narrow; they are counted in the REPORT line and not judged.
With --check-kit, each kit SRAM is first run alone through the same deck; a marker there is a miss of its own
("MISS macro-drc/kit-RULE"), since it would stand in the block's cut as well.
Front-end rules (diffusion, poly, wells) are not run here.

Lines: MISS, REPORT, PASS, FAIL. Exit status 1 on any miss or error: a missing file, deck, cell or report,
a report item that cannot be read, or a deck run that fails.
"""
import argparse
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, FILL = 20, 16, 28
SRAM_PREFIX = "sky130_sram_"


def fail(message):
    print(f"FAIL macro-drc: {message}")
    sys.exit(1)


def deck_path():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "sky130A", "libs.tech", "klayout", "drc", "sky130A_mr.drc")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    return path


def metal_as_drawing(layout):
    """Copies pin and fill shapes of every metal onto its drawing layer, in every cell."""
    for number in METALS.values():
        target = layout.layer(number, DRAWING)
        for datatype in (PIN, FILL):
            source = layout.find_layer(number, datatype)
            if source is not None:
                layout.copy_layer(source, target)


def run_deck(gds, top, report, threads, log):
    command = ["klayout", "-b", "-r", deck_path(), "-rd", f"input={os.path.abspath(gds)}", "-rd", f"top_cell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", "feol=false", "-rd", "beol=true",
               "-rd", f"thr={threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the deck stopped with status {result.returncode}, see {log}")
    if not os.path.exists(report):
        fail(f"the deck wrote no report {report}, see {log}")


def markers(report):
    """(rule, box in um) for every item of a deck report; an item without a shape fails the check."""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = None
        for value in item.each_value():
            shape = None
            if value.is_box():
                shape = value.box()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            if shape is not None:
                box = shape if box is None else box + shape
        if box is None:
            fail(f"an item of rule {rule} in {report} has no shape")
        found.append((rule, box))
    return found


def check_kit(masters, work, threads):
    """Each kit SRAM alone through the deck."""
    root = os.environ["PDK_ROOT"]
    misses = 0
    for master in sorted(masters):
        source = os.path.join(root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", master + ".gds")
        if not os.path.exists(source):
            fail(f"{source} is missing")
        layout = db.Layout()
        layout.read(source)
        if layout.cell(master) is None:
            fail(f"no cell {master} in {source}")
        metal_as_drawing(layout)
        gds = os.path.join(work, f"kit_{master}.gds")
        layout.cell(master).write(gds)
        report = os.path.join(work, f"kit_{master}.lyrdb")
        started = time.time()
        run_deck(gds, master, report, threads, os.path.join(work, f"kit_{master}.log"))
        found = markers(report)
        for rule, box in found:
            print(f"MISS macro-drc/kit-{rule}: {master} alone, at ({box.center().x:.3f}, {box.center().y:.3f}) um")
        misses += len(found)
        print(f"REPORT macro-drc: {master} alone, {len(found)} markers, {time.time() - started:.0f} s")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--band", type=float, default=3.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check-kit", action="store_true")
    options = parser.parse_args()
    if options.band <= options.margin + 1.0:
        fail("the band must exceed the margin by more than 1 um")
    if not os.path.exists(options.gds):
        fail(f"{options.gds} is missing")
    os.makedirs(options.work, exist_ok=True)

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.gds}")
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(SRAM_PREFIX):
            macros.append((name, instance.dbbox()))
    if not macros:
        fail(f"no SRAM ({SRAM_PREFIX}*) placed in {options.top}")

    misses = 0
    if options.check_kit:
        misses += check_kit({name for name, _ in macros}, options.work, options.threads)

    # The cut: each SRAM with its band, hierarchy kept
    started = time.time()
    band = options.band
    boxes = [box.enlarged(band, band).to_itype(layout.dbu) for _, box in macros]
    clips = layout.multi_clip(top.cell_index(), boxes)
    cut_top = layout.create_cell(options.top + "_macro_cut")
    for index in clips:
        cut_top.insert(db.CellInstArray(index, db.Trans()))
    metal_as_drawing(layout)
    cut_gds = os.path.join(options.work, "macro_cut.gds")
    cut_top.write(cut_gds)
    report = os.path.join(options.work, "macro_cut.lyrdb")
    run_deck(cut_gds, cut_top.name, report, options.threads, os.path.join(options.work, "macro_cut.log"))

    seen = set()
    judged = 0
    found = markers(report)
    for rule, box in found:
        for name, outline in macros:
            if box.overlaps(outline.enlarged(options.margin, options.margin)):
                key = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
                if key in seen:
                    break
                seen.add(key)
                print(f"MISS macro-drc/{rule}: at ({box.left:.3f}, {box.bottom:.3f}); ({box.right:.3f}, {box.top:.3f})"
                      f" um, {name} at ({outline.left:.2f}, {outline.bottom:.2f})")
                judged += 1
                break
    misses += judged
    print(f"REPORT macro-drc: {len(macros)} SRAMs of {options.gds}, cut with a {band:g} um band, {len(found)} markers, "
          f"{judged} inside an SRAM outline grown by {options.margin:g} um, deck sky130A_mr.drc back-end rules, "
          f"{time.time() - started:.0f} s")
    if misses:
        print(f"FAIL macro-drc: {misses} markers")
        sys.exit(1)
    print(f"PASS macro-drc: no back-end rule broken inside the {len(macros)} SRAMs' outlines grown by {options.margin:g} um")


if __name__ == "__main__":
    main()
