# Adds to the GDS the wire rectangles that flow/wire_stubs.py lists.
#
# Run as: $PYTHON_EXE flow/gds_stubs.py GDS RECTS LYT
# GDS is changed in place; LYT is the KLayout technology file that the flow
# streamed it with (its layer map names the layers).
#
# Each rectangle is a segment of a routed wire as the database defines it.
# KLayout's DEF reader draws the wire up to half a width short where it
# joined a stub to the segment before it, so each rectangle must already be
# covered in the GDS but for such a piece. A rectangle that would add more
# than half a width's length of its wire is not the fault this step mends
# (a wrong list or a wrong layer map), and the step stops with an error.
import re
import sys

import klayout.db as kdb

gds_path, rects_path, lyt_path = sys.argv[1:4]

layer_map = {}
text = open(lyt_path).read()
for name, layer, datatype in re.findall(r"'(M\d+) : (\d+)/(\d+)'", text):
    layer_map[name] = (int(layer), int(datatype))
if not layer_map:
    sys.exit("gds_stubs: no metal layer in the layer map of %s" % lyt_path)

rects = []
db_units = None
for line in open(rects_path):
    fields = line.split()
    if line.startswith("# dbu"):
        db_units = int(fields[2])
        continue
    if len(fields) != 6:
        sys.exit("gds_stubs: cannot read line: %s" % line.rstrip())
    rects.append((fields[0], *map(int, fields[1:5]), fields[5]))
if db_units is None:
    sys.exit("gds_stubs: %s names no database unit" % rects_path)

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
scale = 1.0 / (db_units * layout.dbu)
if abs(scale - round(scale)) > 1e-9:
    sys.exit("gds_stubs: database unit %d per um is no whole multiple of the GDS unit" % db_units)
scale = int(round(scale))

added = 0
area = 0
for name, x1, y1, x2, y2, net in rects:
    if name not in layer_map:
        sys.exit("gds_stubs: layer %s of net %s is not in the layer map" % (name, net))
    index = layout.find_layer(*layer_map[name])
    if index is None:
        sys.exit("gds_stubs: layer %s has no shape in %s" % (name, gds_path))
    box = kdb.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale)
    width = min(box.width(), box.height())
    have = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
    missing = kdb.Region(box) - have
    if missing.area() > width * width // 2:
        sys.exit("gds_stubs: net %s, %s rectangle %s: %.6f um2 not in the GDS, more than half a width"
                 % (net, name, box.to_dtype(layout.dbu), missing.area() * layout.dbu ** 2))
    if not missing.is_empty():
        top.shapes(index).insert(box)
        added += 1
        area += missing.area()
layout.write(gds_path)
print("gds_stubs: %d rectangles read, %d added, %.6f um2 of wire added to %s"
      % (len(rects), added, area * layout.dbu ** 2, gds_path))
