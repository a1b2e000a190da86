#!/usr/bin/env python3
"""Stream a routed level to GDS: the DEF's wires with the kit's cell layouts."""
import os
import re
import sys
from pathlib import Path

import klayout.db as db

design = sys.argv[1]
out = Path(os.environ.get("OUT", f"build/route/{design}"))
blocks_dir = Path(os.environ.get("BLOCK_VIEWS", "build/route"))
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
vt_tags = os.environ.get("VT_TAGS", "L R SL").split()
def_file = out / "6_final.def"
gds_file = out / "6_final.gds"

# Masters that the DEF places
text = def_file.read_text()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))

# LEF paths are given whole: the technology file's own LEF list counts from
# the DEF's folder, and a GDS streamed from elsewhere then loses its vias.
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vt_tags]
layouts = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in vt_tags]
cell_pattern = re.compile(r".*_ASAP7_75t_(" + "|".join(vt_tags) + r")$")
black_boxes = []
for master in sorted(masters):
    if cell_pattern.match(master):
        continue
    block = blocks_dir / master
    if (block / f"{master}.lef").is_file():
        lefs.append(block / f"{master}.lef")
        layouts.append(block / "6_final.gds")
    elif (platform / "lef" / f"{master}.lef").is_file():
        lefs.append(platform / "lef" / f"{master}.lef")
        black_boxes.append(master)
    else:
        sys.exit(f"gds: no LEF for {master}")
for path in lefs + layouts:
    if not path.is_file():
        sys.exit(f"gds: missing {path}")

technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path.resolve()) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(str(def_file), options)
top_index = layout.cell(design).cell_index()

# Cells keep their names and lose the LEF geometry; the kit's layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS can hold a via of the same name with other enclosures, and
# reading it would add them to this level's via cell, so ours are renamed.
# The partition's VIA45_1_2_58_58 once gave the top's supply vias an M4 pad
# that reached the next signal track, which sign-off found as two shorts.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"


def shapes(cell):
    return sorted((layer, str(shape)) for layer in layout.layer_indexes() for shape in cell.shapes(layer).each())


vias = {cell.name: shapes(cell) for cell in layout.each_cell() if "VIA_" in cell.name}
for path in layouts:
    layout.read(str(path))

# Vias as the DEF draws them
changed = [name for name, drawn in vias.items() if shapes(layout.cell(name)) != drawn]
if changed:
    sys.exit(f"gds: a block's GDS adds shapes to the via cells {' '.join(changed)}")

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit's SRAMs have no layout, so they stay empty cells and sign-off takes
# them as black boxes from their LEF. A block's GDS brings its own SRAMs.
black_boxes += [cell.name for cell in final.each_cell() if (platform / "lef" / f"{cell.name}.lef").is_file()]
errors = 0
for cell in final.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if cell.name in black_boxes:
            print(f"gds: {cell.name} left empty (no layout in the kit)")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

final.write(str(gds_file))
print(f"gds: wrote {gds_file}, {len(masters)} masters, {sum(1 for _ in final.each_cell())} cells")

