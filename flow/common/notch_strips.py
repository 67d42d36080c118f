"""Keep-out strips along the inner edges of the top's notch, and the nets whose wires lie in them.

The notch (the top-right quarter of the die, a routing obstruction on every layer, flow/wfc_top/floorplan.tcl)
has one vertical edge (x = the notch's left side, above its lower edge) and one horizontal edge (y = its lower
side, right of its left edge). The detailed router may run a wire on the last track before such an edge, but a
via there widens the layer below or above it towards the edge: run top-10 and run signoff-03 ended with M2
spacing markers of blk_data[49] against the notch at x = 145.038 um, and run signoff-04 with one of cfg_umax[4]
at x = 145.031 um, each from a via on the last M3 track (x = 145.017 um) beside the vertical edge. The M2 shape
of a via on that track reaches to 13 nm of the notch, where the rule asks 18 nm.

The strips cover the last track of the edge's own routing direction: on M3 (vertical) along the vertical edge,
and on M2 (horizontal) along the horizontal edge, from the track's far side to the edge. A wire on the track
before it keeps its spacing to the strip, as to a wire on the next track. The pins on the notch edges are on M4
and M5 and keep their access.

Run as:  openroad -python -exit flow/common/notch_strips.py DATABASE OUT_FILE
OUT_FILE gets one line "strip LAYER X0 Y0 X1 Y1" (database units) a strip, then "net NAME" for each signal net
with a wire shape (a segment or a via's box) on a strip's layer that overlaps the strip. It exits 2 when it finds
no notch or cannot read the database.
"""
import sys

import odb



def wire_boxes(wire, layer_names):
    """The rectangles of a wire on the named layers, as (layer name, x0, y0, x1, y1)."""
    boxes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                px, py = path_shape.point.getX(), path_shape.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layer_names:
                        boxes.append((layer.getName(), px + box.xMin(), py + box.yMin(), px + box.xMax(), py + box.yMax()))
            else:
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in layer_names:
                    box = shape.getBox()
                    boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def notch(block):
    """The notch's box: the obstruction on M2 that reaches the die's top-right corner."""
    die = block.getDieArea()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == "M2" and box.xMax() == die.xMax() and box.yMax() == die.yMax() \
                and box.xMin() > die.xMin() and box.yMin() > die.yMin():
            return box.xMin(), box.yMin(), box.xMax(), box.yMax()
    return None


def last_track(block, layer, edge, vertical):
    """The centre of the layer's last track before the edge (below it in x or y)."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    positions = grid.getGridX() if vertical else grid.getGridY()
    before = [p for p in positions if p < edge]
    return max(before) if before else None


def strips(block, tech):
    box = notch(block)
    if box is None:
        return None, "no notch obstruction on M2 at the die's top-right corner"
    x0, y0, x1, y1 = box
    m3 = tech.findLayer("M3")
    m2 = tech.findLayer("M2")
    found = []
    track = last_track(block, m3, x0, True)
    if track is None:
        return None, "no M3 track left of the notch"
    half = m3.getWidth() // 2
    found.append(("M3", track - half, y0, x0, y1))
    track = last_track(block, m2, y0, False)
    if track is None:
        return None, "no M2 track below the notch"
    half = m2.getWidth() // 2
    found.append(("M2", x0, track - half, x1, y0))
    return found, ""


def main(argv):
    if len(argv) < 3:
        print("notch_strips: FAIL usage: notch_strips.py DATABASE OUT_FILE")
        return 2
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, argv[1])
        block = db.getChip().getBlock()
    except Exception as error:  # noqa: BLE001 - any failure to read fails
        print(f"notch_strips: FAIL cannot read {argv[1]}: {error}")
        return 2
    found, problem = strips(block, db.getTech())
    if found is None:
        print(f"notch_strips: FAIL {problem} ({argv[1]})")
        return 2
    units = block.getDbUnitsPerMicron()
    layer_names = {layer for layer, *_ in found}
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, bx0, by0, bx1, by1 in wire_boxes(net.getWire(), layer_names):
            if any(layer == name and bx0 < sx1 and bx1 > sx0 and by0 < sy1 and by1 > sy0
                   for name, sx0, sy0, sx1, sy1 in found):
                nets.append(net.getName())
                break
    with open(argv[2], "w") as channel:
        for layer, sx0, sy0, sx1, sy1 in found:
            channel.write(f"strip {layer} {sx0} {sy0} {sx1} {sy1}\n")
        for name in nets:
            channel.write(f"net {name}\n")
    for layer, sx0, sy0, sx1, sy1 in found:
        print(f"notch_strips: {layer} strip {sx0 / units:.3f} {sy0 / units:.3f} {sx1 / units:.3f} {sy1 / units:.3f} um")
    print(f"notch_strips: {len(nets)} nets with wires in the strips: {', '.join(nets[:20])}")
    return 0


sys.exit(main(sys.argv))
