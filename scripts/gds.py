import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("top")
parser.add_argument("--lef", nargs="*", default=[], help="macro abstracts that the DEF places")
parser.add_argument("--macro-gds", nargs="*", default=[], help="layouts of hardened blocks, each named after its top cell")
parser.add_argument("--allow-empty", nargs="*", default=[], help="macros that have no layout of their own")
args = parser.parse_args()

# SHORT END SEGMENTS
# The router ends some wires with a stub of a few nanometres and no extension. KLayout's DEF reader joins such a stub to the segment before it and loses that segment's end extension, so the GDS misses metal that the database has. The stub lies inside that extension, so its point is dropped before reading.
half_width = 9
# Only a stub that follows a segment is dropped: a stub that is a whole wire of its own (two points after NEW) is drawn as it stands, since dropping its point left no wire at all (one M2 wire missing from the array's GDS in signoff_array_2).
end_stub = re.compile(r"(?<=\))(\s+\(\s*(\S+)\s+(\S+)\s*\))(\s+)\(\s*(\S+)\s+(\S+)\s+0\s*\)(?=\s*(?:;|NEW\b))")
dropped = []


def drop_stub(match):
    x0, y0, x1, y1 = match.group(2), match.group(3), match.group(5), match.group(6)
    if x1 == "*" and y1 != "*" and y0 != "*":
        length = abs(int(y1) - int(y0))
    elif y1 == "*" and x1 != "*" and x0 != "*":
        length = abs(int(x1) - int(x0))
    else:
        return match.group(0)
    if length >= half_width:
        return match.group(0)
    dropped.append(match.start())
    return match.group(1)


with open(args.def_file) as source:
    text = source.read()
text = end_stub.sub(drop_stub, text)
patched_def = args.gds_file + ".def"
with open(patched_def, "w") as target:
    target.write(text)
print(f"gds: {len(dropped)} short end stubs dropped")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "R", "SL")

# DEF WITH THE PLATFORM LAYER MAP
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# LEF paths are given whole, because the technology file names them from the flow folder and the DEF lies elsewhere.
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.abspath(lef) for lef in args.lef]
)
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(patched_def, options)

# CELL LAYOUTS
# The cells read from LEF are emptied and filled again from the kit's GDS, so each stays an instance of its own cell.
top_index = layout.cell(args.top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))


# HARDENED BLOCKS
# A block's own shapes and instances are copied into its empty cell. Its children that the kit's GDS already holds are shared by name, and the rest, its vias, are copied once.
def fill(target, source):
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        mapped = layout.cell(child.name)
        if mapped is None:
            mapped = layout.create_cell(child.name)
            fill(mapped, child)
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)


for path in args.macro_gds:
    block = db.Layout()
    block.read(path)
    names = [cell.name for cell in block.top_cells()]
    if len(names) != 1:
        sys.exit(f"ERROR {path} has {len(names)} top cells")
    target = layout.cell(names[0])
    if target is None:
        sys.exit(f"ERROR {path} holds {names[0]}, which the DEF does not place")
    fill(target, block.cell(names[0]))
    print(f"gds: {names[0]} filled from {path}")

# TOP CELL ONLY
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1
result.write(args.gds_file)
print(f"gds: {result.cells()} cells, {errors} errors, {args.gds_file}")
sys.exit(1 if errors else 0)
