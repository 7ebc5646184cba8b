"""Lists the routed nets whose wires on the lowest layers run over the cells that the patch placed.

Run as: openroad -python -exit eco/overlap_nets.py DATABASE NEW_CELLS OUTPUT
The patch fills sites where fillers stood, and the release's router ran wires on M1 and M2 over those fillers; a
new cell's pins then short such a wire, which the router did not clear on its own.
"""
import sys

import odb

LAYERS = {"M1", "M2"}
HALO = 50


def boxes_of_new_cells(block, names):
    boxes = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit("overlap_nets: %s is not in the database" % name)
        box = inst.getBBox()
        boxes[name] = (box.xMin() - HALO, box.yMin() - HALO, box.xMax() + HALO, box.yMax() + HALO)
    return boxes


def main():
    database, cells_file, output = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    names = open(cells_file).read().split("\n")
    boxes = boxes_of_new_cells(block, [name for name in names if name])

    # new cells by 2 um bin, for the overlap test
    step = 2000
    bins = {}
    for box in boxes.values():
        for x in range(box[0] // step, box[2] // step + 1):
            for y in range(box[1] // step, box[3] // step + 1):
                bins.setdefault((x, y), []).append(box)

    found = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        hit = False
        iterator.begin(net.getWire())
        while not hit and iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None or via.getBottomLayer().getName() not in LAYERS:
                        continue
                else:
                    layer = item.getTechLayer()
                    if layer is None or layer.getName() not in LAYERS:
                        continue
                x0, y0, x1, y1 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
                for x in range(x0 // step, x1 // step + 1):
                    for y in range(y0 // step, y1 // step + 1):
                        for box in bins.get((x, y), ()):
                            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                                hit = True
                                break
                        if hit:
                            break
                    if hit:
                        break
                if hit:
                    break
        if hit:
            found.append(net.getName())
    with open(output, "w") as stream:
        stream.write("\n".join(found) + "\n")
    print("overlap_nets: %d nets run over %d new cells" % (len(found), len(boxes)))


main()
