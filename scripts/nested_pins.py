#!/usr/bin/env python3
"""M4 width steps of a partition's metal on its SRAMs' pins, as the top sees them.

Stands in where the sign-off command cannot judge: its DRC draws an SRAM that
has no layout as its LEF pins, and leaves the markers on those pins to the
abstract, but only for SRAMs that the level's own database places. At the top
the partition's SRAMs sit inside the partition's GDS as empty cells, so the
partition's supply-via pads on their M4 pins stand alone there, and the deck's
M4.W.3 rule (no M4 height of an even multiple of the 24 nm minimum width, 48 to
480 nm) fires on them.

The check reads the partition's DEF (which SRAM is placed where) with the kit's
LEFs of the SRAMs, and the partition's GDS. It takes the GDS's M4 as the top
sees it, without the SRAMs' pins, and lists every vertical edge of an M4.W.3
length. Each such edge must lie on an SRAM's M4 pin, where the partition's own
run merges the pad with the pin; an edge anywhere else fails, as does an input
with no SRAM pins or no M4.

    nested_pins.py DEF GDS [DESIGN]
"""
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
M4, DRAWN, PIN = 40, 0, 251
LENGTHS = range(48, 481, 48)  # nm, the deck's M4.W.3 lengths


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_file, gds_file = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (def_file, gds_file):
        if not path.is_file():
            sys.exit(f"nested_pins: missing {path}")

    # The SRAMs that the DEF places, from the kit's LEFs, with their pins
    text = def_file.read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = {word for line in components.splitlines() for word in line.split()[2:3] if line.strip().startswith("-")}
    srams = sorted(m for m in masters if (PLATFORM / "lef" / f"{m}.lef").is_file() and m.startswith("fake"))
    if not srams:
        sys.exit("nested_pins: the DEF places no SRAM of the kit")
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")] + \
        [str(PLATFORM / "lef" / f"{m}.lef") for m in srams]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_lef_pins = True
    placed = db.Layout()
    placed.read(str(def_file), options)
    top_name = placed.top_cell().name
    design = sys.argv[3] if len(sys.argv) > 3 else top_name
    pins = db.Region()
    pin_layer = placed.find_layer(M4, PIN)
    if pin_layer is None:
        sys.exit("nested_pins: no M4 pins read from the SRAMs' LEFs")
    scale = placed.dbu / 0.001
    iterator = placed.top_cell().begin_shapes_rec(pin_layer)
    pins.insert(iterator)
    if placed.dbu != 0.001:
        pins = pins.transformed(db.ICplxTrans(scale))
    if pins.is_empty():
        sys.exit("nested_pins: no M4 pins read from the SRAMs' LEFs")

    # The partition's M4 as the top sees it: the SRAMs are empty cells
    layout = db.Layout()
    layout.read(str(gds_file))
    top = layout.cell(design)
    if top is None:
        sys.exit(f"nested_pins: no cell {design} in {gds_file}")
    m4 = layout.find_layer(M4, DRAWN)
    if m4 is None:
        sys.exit(f"nested_pins: no M4 in {gds_file}")
    metal = db.Region(top.begin_shapes_rec(m4))
    if layout.dbu != 0.001:
        metal = metal.transformed(db.ICplxTrans(layout.dbu / 0.001))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"nested_pins: no M4 in {gds_file}")

    edges = metal.edges().with_angle(90, False)
    steps = db.Edges()
    for length in LENGTHS:
        steps += edges.with_length(length, False)
    # An edge on a pin's own end is that pin's edge once the two merge
    off = steps.outside_part(pins.sized(1))
    print(f"nested_pins: {design}: {len(srams)} SRAM masters, {pins.count()} M4 pin shapes, "
          f"{metal.count()} M4 polygons, {steps.count()} M4.W.3 edges standing alone, "
          f"{steps.count() - off.count()} of them on SRAM pins, {off.count()} elsewhere")
    for edge in list(off.each())[:20]:
        print(f"  off the SRAM pins: ({edge.p1.x / 1000:.3f}, {edge.p1.y / 1000:.3f}) to "
              f"({edge.p2.x / 1000:.3f}, {edge.p2.y / 1000:.3f}) um")
    if not off.is_empty():
        sys.exit(1)
    print("nested_pins: PASS")


main()
