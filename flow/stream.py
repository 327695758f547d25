import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config

# LEF paths in the technology count from its own folder, so the flow names every LEF itself.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Cells take their drawn layout. LEF geometry is used for none of them, so a cell without a
# layout stays empty and is reported below.
macro_layouts = []
for path in layouts.split():
    drawn = pya.Layout()
    drawn.read(path)
    macro_layouts.append(drawn)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Only the memories ship no layout: the sign-off treats them as black boxes.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram"):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

# The DEF reader mirrors a block with a drawn layout about the placement point
# instead of about its own box, so a block placed FN, FS or S lands one width or
# height off. DEF places the lower left of the oriented box at the location, so
# each such instance is moved until its box starts there.
moved = 0
for instance in top.each_inst():
    box = instance.cell.bbox()
    if box.empty() or (instance.trans.rot == 0 and not instance.trans.is_mirror()):
        continue
    placed = instance.bbox()
    target = instance.trans.disp
    shift = pya.Vector(target.x - placed.left, target.y - placed.bottom)
    if box.left == 0 and box.bottom == 0 and (shift.x != 0 or shift.y != 0):
        instance.transform(pya.Trans(shift))
        moved += 1
print("moved %d mirrored or rotated blocks onto their DEF boxes" % moved)

layout.write(gds_file)
print("wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
