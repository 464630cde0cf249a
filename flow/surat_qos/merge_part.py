import sys
import pya


def fail(message):
    print("[ERROR] merge_part: " + message)
    sys.exit(1)


def content(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape), str(shape.properties())))
    instances = [(inst.cell.name, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb,
                  str(inst.properties())) for inst in cell.each_inst()]
    return sorted(shapes), sorted(instances)


# LAYOUTS
top = pya.Layout()
top.read(top_gds)
part = pya.Layout()
part.read(part_gds)
if len(part.top_cells()) != 1:
    fail("%s has %d top cells" % (part_gds, len(part.top_cells())))
source = part.top_cell()
target = top.cell(source.name)
if target is None:
    fail("%s has no cell %s" % (top_gds, source.name))
if not target.is_empty():
    fail("%s already draws %s" % (top_gds, source.name))
design = top.top_cell().name

# SHARED CELL NAMES
# Both levels' DEF vias become VIA_ cells, and one name can stand for two drawings (the
# partition's and the top's VIA45_1_2_58_58 differ in their M4 enclosure). The top's own cell is
# renamed, so that every cell below the partition keeps its name and drawing.
renamed = 0
below = set(source.called_cells())
for index in part.each_cell_bottom_up():
    if index not in below:
        continue
    name = part.cell(index).name
    own = top.cell(name)
    if own is None or content(top, own) == content(part, part.cell(index)):
        continue
    new_name = "%s_%s" % (name, design)
    if top.has_cell(new_name) or part.has_cell(new_name):
        fail("%s is taken" % new_name)
    own.name = new_name
    print("[INFO] merge_part: the top's %s differs from the partition's, renamed %s" % (name, own.name))
    renamed += 1

# PARTITION
# Cells already in the top, and now drawn alike, are kept. The empty partition cell is made a
# ghost, so that the reader fills it.
target.ghost_cell = True
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
top.read(part_gds, options)

if len(top.top_cells()) != 1:
    fail("%d top cells after the merge" % len(top.top_cells()))
print("[INFO] merge_part: %s from %s, %d cells renamed" % (source.name, part_gds, renamed))
top.write(out_gds)
