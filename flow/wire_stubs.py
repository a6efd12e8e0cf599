# Lists the routed wires that KLayout's DEF reader draws short in the GDS.
#
# Run as: openroad -python -exit -no_splash flow/wire_stubs.py
# with STUB_ODB (the final database) and STUB_RECTS (the list it writes).
#
# The detailed router ends some wires with a stub shorter than the wire's
# width and an extension of 0 (for example "( 63840 * ) ( 63846 * 0 )" at a
# memory pin). In the database each segment keeps its own extension, so the
# segment before the stub still reaches half a width past its end point.
# KLayout joins such a stub to the segment before it and so draws the wire
# without that half width: sign-off's gds/wires item finds the difference
# (top run 17: 30 shapes). This script decodes every wire of the database,
# and for each run of points on one layer whose first or last segment is
# shorter than the wire's width it writes the rectangle of every segment of
# that run, in database units, as the database defines it (end points
# extended by their own extension, half the width by default).
# flow/gds_stubs.py then adds these rectangles to the GDS. The union of the
# rectangles is the database's own geometry, so the GDS gains no shape that
# the database does not have.
import os
import sys

import odb

odb_path = os.environ["STUB_ODB"]
out_path = os.environ["STUB_RECTS"]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
D = odb.dbWireDecoder


def segment_rect(a, b, width):
    half = width // 2
    ea = half if a[2] is None else a[2]
    eb = half if b[2] is None else b[2]
    if a[1] == b[1]:
        lo, hi = (a, b) if a[0] <= b[0] else (b, a)
        elo = ea if lo is a else eb
        ehi = eb if hi is b else ea
        return (lo[0] - elo, a[1] - half, hi[0] + ehi, a[1] + half)
    if a[0] == b[0]:
        lo, hi = (a, b) if a[1] <= b[1] else (b, a)
        elo = ea if lo is a else eb
        ehi = eb if hi is b else ea
        return (a[0] - half, lo[1] - elo, a[0] + half, hi[1] + ehi)
    raise RuntimeError("diagonal segment %s -> %s" % (a, b))


def flagged(run, width):
    if len(run) < 3:
        return False
    first = abs(run[1][0] - run[0][0]) + abs(run[1][1] - run[0][1])
    last = abs(run[-1][0] - run[-2][0]) + abs(run[-1][1] - run[-2][1])
    return (first < width and run[0][2] == 0) or (last < width and run[-1][2] == 0)


rects = []
nets = 0
wires = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    wires += 1
    dec = D()
    dec.begin(wire)
    layer = None
    width = 0
    run = []
    found = False

    def flush():
        global found
        if run and layer is not None and flagged(run, width):
            found = True
            for a, b in zip(run, run[1:]):
                rects.append((layer.getName(), *segment_rect(a, b, width), net.getName()))

    while True:
        op = dec.next()
        if op == D.END_DECODE:
            flush()
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            flush()
            run = []
            layer = dec.getLayer()
            width = layer.getWidth()
        elif op == D.RULE:
            rule = dec.getRule()
            if rule is not None:
                width = rule.getWidth()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT_EXT:
                x, y, ext = dec.getPoint_ext()
            else:
                (x, y), ext = dec.getPoint(), None
            if run and run[-1][0] == x and run[-1][1] == y:
                if ext is not None:
                    run[-1][2] = ext
            else:
                run.append([x, y, ext])
        elif op in (D.VIA, D.TECH_VIA):
            flush()
            x, y = run[-1][0], run[-1][1]
            layer = dec.getLayer()
            width = layer.getWidth()
            run = [[x, y, None]]
        elif op in (D.ITERM, D.BTERM, D.RECT):
            pass
        else:
            raise RuntimeError("net %s: unknown wire opcode %d" % (net.getName(), op))
    if found:
        nets += 1

if wires == 0:
    sys.exit("wire_stubs: no routed wire in %s" % odb_path)
with open(out_path, "w") as out:
    out.write("# dbu %d\n" % dbu)
    for r in rects:
        out.write("%s %d %d %d %d %s\n" % r)
print("wire_stubs: %d wires read, %d nets with short end segments, %d rectangles -> %s"
      % (wires, nets, len(rects), out_path))
