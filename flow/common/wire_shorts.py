"""Shorts between signal nets in a routed database: two shapes of different nets on one routing layer that
overlap or touch. The shapes are the nets' wires (segments, patches and the routing-layer boxes of their vias),
the ports' pins, and the pins of the instances on the routing layers.

The detailed router of the ECO of the clean-checkout sign-off run of d27d90c ran net3902 on M3 and M4 over the
wires of s_axis1_tdata[12] and reported no marker (runs/signoff-03.rst); design_is_routed and the router's own
report passed it, and only signoff's routing and LVS checks found it.

Run as:  openroad -python -exit flow/common/wire_shorts.py DATABASE [NETS_FILE]
It prints "wire_shorts: PASS ..." or "wire_shorts: FAIL ...", with one line per short, writes the names of the
nets in a short, one a line, to NETS_FILE when given, and exits 1 on a short, or 2 when it cannot read the input.
"""
import bisect
import heapq
import sys

import odb


def routing_layers(tech):
    return {layer.getName(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}


def wire_boxes(net, wire, layers):
    """The routing-layer rectangles of a net's wire, as (layer name, x0, y0, x1, y1)."""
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
                point = path_shape.point
                px, py = point.getX(), point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in layers:
                        continue
                    boxes.append((layer.getName(), px + box.xMin(), py + box.yMin(), px + box.xMax(), py + box.yMax()))
            else:
                layer = shape.getTechLayer()
                if layer is None or layer.getName() not in layers:
                    continue
                box = shape.getBox()
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def collect(block, layers):
    """Shapes by layer: lists of (x0, y0, x1, y1, net id); and the net names by id."""
    shapes = {name: [] for name in layers}
    names = []
    counts = {"wire": 0, "port": 0, "pin": 0, "nets": 0}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        index = len(names)
        names.append(net.getName())
        counts["nets"] += 1
        wire = net.getWire()
        if wire is not None:
            for layer, x0, y0, x1, y1 in wire_boxes(net, wire, layers):
                shapes[layer].append((x0, y0, x1, y1, index))
                counts["wire"] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        shapes[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), index))
                        counts["port"] += 1
        for iterm in net.getITerms():
            for layer, box in iterm.getGeometries():
                if layer is not None and layer.getName() in layers:
                    shapes[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), index))
                    counts["pin"] += 1
    return shapes, names, counts


def shorts_on_layer(boxes, horizontal):
    """Pairs of boxes of different nets that overlap or touch. The sweep runs along the layer's direction,
    and the boxes that the sweep line crosses are kept sorted across it."""
    if horizontal:
        items = [(x0, x1, y0, y1, net) for x0, y0, x1, y1, net in boxes]
    else:
        items = [(y0, y1, x0, x1, net) for x0, y0, x1, y1, net in boxes]
    items.sort()
    widest = max((c1 - c0 for _, _, c0, c1, _ in items), default=0)
    active = []   # (c0, index), sorted
    ends = []     # heap of (a1, c0, index)
    found = []
    for index, (a0, a1, c0, c1, net) in enumerate(items):
        while ends and ends[0][0] < a0:
            _, old_c0, old = heapq.heappop(ends)
            position = bisect.bisect_left(active, (old_c0, old))
            del active[position]
        start = bisect.bisect_left(active, (c0 - widest, -1))
        stop = bisect.bisect_right(active, (c1, len(items)))
        for other_c0, other in active[start:stop]:
            other_item = items[other]
            if other_item[3] >= c0 and other_item[4] != net:
                found.append((other_item, items[index]))
        bisect.insort(active, (c0, index))
        heapq.heappush(ends, (a1, c0, index))
    return found


def main(argv):
    if len(argv) < 2:
        print("wire_shorts: FAIL no database given")
        return 2
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, argv[1])
        block = db.getChip().getBlock()
    except Exception as error:  # noqa: BLE001 - any failure to read is a failure of the check
        print(f"wire_shorts: FAIL cannot read {argv[1]}: {error}")
        return 2
    units = block.getDbUnitsPerMicron()
    layers = routing_layers(db.getTech())
    shapes, names, counts = collect(block, layers)
    if counts["wire"] == 0:
        print(f"wire_shorts: FAIL {argv[1]} has no routed wire")
        return 2
    shorts = []
    for name, layer in layers.items():
        for first, second in shorts_on_layer(shapes[name], layer.getDirection() == "HORIZONTAL"):
            shorts.append((name, first, second))
    nets = sorted({names[item[4]] for _, first, second in shorts for item in (first, second)})
    if len(argv) > 2:
        with open(argv[2], "w") as channel:
            channel.write("".join(f"{net}\n" for net in nets))
    summary = (f"{counts['nets']} signal nets, {counts['wire']} wire shapes, {counts['port']} port pin shapes "
               f"and {counts['pin']} instance pin shapes on {len(layers)} routing layers")
    if not shorts:
        print(f"wire_shorts: PASS no two nets' shapes overlap or touch: {summary} ({argv[1]})")
        return 0
    horizontal = {name: layer.getDirection() == "HORIZONTAL" for name, layer in layers.items()}

    def describe(layer, item):
        a0, a1, c0, c1, net = item
        x0, x1, y0, y1 = (a0, a1, c0, c1) if horizontal[layer] else (c0, c1, a0, a1)
        return f"{names[net]} ({x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f})"

    for layer, first, second in shorts[:50]:
        print(f"short on {layer}: {describe(layer, first)} with {describe(layer, second)}")
    print(f"wire_shorts: FAIL {len(shorts)} shorts between {len(nets)} nets: {', '.join(nets[:20])}; {summary}")
    return 1


sys.exit(main(sys.argv))
