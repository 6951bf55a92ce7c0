# klayout -zz -r gds.py -rd design=TOP -rd layout_def=DEF -rd lefs="LEF ..." -rd gds="GDS ..." -rd tech=LYT -rd out=GDS
import os
import re
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# The router ends some wires with a stub of a few nanometres and no extension. The database
# keeps the previous segment's extension beyond it, and KLayout joins the two and loses that
# extension, so the stub is dropped and the wire ends at the previous point with its extension.
stub = 9


def without_stub(match):
    return match.group(1) if abs(int(match.group(2)) - int(match.group(3))) < stub else match.group(0)


text = open(layout_def).read()
text = re.sub(r"(\( (\d+) \* \))\s+\( (\d+) \* 0 \)", without_stub, text)
text = re.sub(r"(\( \* (\d+) \))\s+\( \* (\d+) 0 \)", without_stub, text)
cleaned = os.path.join(os.path.dirname(out), "stream_" + os.path.basename(layout_def))
with open(cleaned, "w") as handle:
    handle.write(text)

layout = pya.Layout()
layout.read(cleaned, options)
top_index = layout.cell(design).cell_index()

# the abstracts give way to the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

# Memories have no layout in the kit, so they stay black boxes; anything else empty is an error.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
stream.write(out)
print(f"[INFO] wrote {out}: {sum(1 for _ in stream.each_cell())} cells")
sys.exit(1 if errors else 0)
