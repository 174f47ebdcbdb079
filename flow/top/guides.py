import bisect
import os
import sys

import odb

level_dir = os.environ["LEVEL_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{level_dir}/7_groute.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = {name: tech.findLayer(name) for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")}

# GCELL GRID
grid = block.getGCellGrid()
grid_x = list(grid.getGridX()) + [die.xMax()]
grid_y = list(grid.getGridY()) + [die.yMax()]


def column(x):
    return min(max(bisect.bisect_right(grid_x, x) - 1, 0), len(grid_x) - 2)


def row(y):
    return min(max(bisect.bisect_right(grid_y, y) - 1, 0), len(grid_y) - 2)


def tiles(first_column, last_column, first_row, last_row):
    first_column, last_column = sorted((first_column, last_column))
    first_row, last_row = sorted((first_row, last_row))
    first_column = max(first_column, 0)
    first_row = max(first_row, 0)
    last_column = min(last_column, len(grid_x) - 2)
    last_row = min(last_row, len(grid_y) - 2)
    return (grid_x[first_column], grid_y[first_row], grid_x[last_column + 1], grid_y[last_row + 1])


slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def inside_slice(x, y):
    return any(box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax() for box in slices)


def slice_between(a, b):
    """A slice lies across the straight run from a to b."""
    low_x, high_x = sorted((a[0], b[0]))
    low_y, high_y = sorted((a[1], b[1]))
    return any(box.xMin() >= low_x - dbu and box.xMax() <= high_x + dbu
               and high_y > box.yMin() and low_y < box.yMax() for box in slices)


def vertical_clear(x, y0, y1):
    low, high = sorted((y0, y1))
    return not any(box.xMin() < x < box.xMax() and high > box.yMin() and low < box.yMax()
                   for box in slices)


def pin_points(net):
    driver, loads = None, []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            return None, []
        if iterm.isOutputSignal():
            driver = (x, y)
        else:
            loads.append((x, y))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if not found:
            return None, []
        if bterm.getIoType() == "INPUT":
            driver = (x, y)
        else:
            loads.append((x, y))
    return driver, loads


# CROSSING NETS
# Signal nets whose pins lie on both sides of a slice get an L of guides:
# a band of M6 three tiles high across the slices, which always holds
# reserved tracks, and the vertical leg in a channel. M7 is added over
# each slice's ends, so the router can drop onto a reserved track where
# the top's M6 straps cover its entry from the channel. The global router
# routes many of these nets round the slices instead (runs/runs.rst).
def add(net, layer_names, box, boxes):
    for name in layer_names:
        boxes.append((layers[name], box))


def crossing_guides(net, driver, loads):
    boxes = []
    stack = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
    channel_layers = ("M2", "M3", "M4", "M5", "M7")
    for point in [driver] + loads:
        add(net, stack, tiles(column(point[0]) - 1, column(point[0]) + 1,
                              row(point[1]) - 1, row(point[1]) + 1), boxes)
    for load in loads:
        if vertical_clear(load[0], driver[1], load[1]):
            run_y, turn_x, near, far = driver[1], load[0], driver, load
        elif vertical_clear(driver[0], driver[1], load[1]):
            run_y, turn_x, near, far = load[1], driver[0], load, driver
        else:
            return None
        first, last = sorted((column(near[0]), column(far[0])))
        band = (row(run_y) - 1, row(run_y) + 1)
        add(net, ("M6",), tiles(first, last, *band), boxes)
        # Channel stretches of the run, and M7 at both ends of each slice
        start = None
        for index in range(first, last + 2):
            centre = (grid_x[min(index, len(grid_x) - 2)] + grid_x[min(index + 1, len(grid_x) - 1)]) // 2
            over = index <= last and inside_slice(centre, (grid_y[band[0]] + grid_y[band[1] + 1]) // 2)
            if index <= last and not over and start is None:
                start = index
            if (over or index > last) and start is not None:
                add(net, channel_layers, tiles(start, index - 1, *band), boxes)
                start = None
        for box in slices:
            if box.xMin() >= grid_x[first] and box.xMax() <= grid_x[last + 1]:
                for edge in (box.xMin(), box.xMax()):
                    add(net, ("M7",), tiles(column(edge) - 2, column(edge) + 2, *band), boxes)
        add(net, ("M2", "M3", "M4", "M5", "M6", "M7"),
            tiles(column(turn_x) - 1, column(turn_x) + 1, row(run_y) - 1, row(far[1]) + 1), boxes)
    return boxes


def clock_net(net):
    if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None:
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


rewritten = set()
kept = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or clock_net(net):
        continue
    driver, loads = pin_points(net)
    if driver is None or not loads:
        continue
    if not any(slice_between(driver, load) for load in loads):
        continue
    boxes = crossing_guides(net, driver, loads)
    if boxes is None:
        kept += 1
        continue
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    for layer, box in boxes:
        guide = odb.dbGuide.create(net, layer, layer, odb.Rect(*box), False)
        if layer.getName() == "M1":
            guide.setIsConnectedToTerm(True)
    rewritten.add(net.getId())

# OTHER M6 GUIDES OVER THE SLICES
# A tile holds one or two reserved tracks, so M6 guides over a slice are
# made a tile taller each way, for the router to find a free one.
widened = 0
m6 = layers["M6"]
for net in block.getNets():
    if net.isSpecial() or net.getId() in rewritten:
        continue
    for guide in list(net.getGuides()):
        box = guide.getBox()
        if guide.getLayer() != m6:
            continue
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        if not inside_slice(centre_x, centre_y):
            continue
        first_row, last_row = row(box.yMin()), row(box.yMax() - 1)
        wider = (box.xMin(), grid_y[max(first_row - 1, 0)], box.xMax(),
                 grid_y[min(last_row + 2, len(grid_y) - 1)])
        via_layer = guide.getViaLayer()
        connected = guide.isConnectedToTerm()
        odb.dbGuide.destroy(guide)
        replacement = odb.dbGuide.create(net, m6, via_layer, odb.Rect(*wider), False)
        replacement.setIsConnectedToTerm(connected)
        widened += 1

print(f"guides: {len(rewritten)} crossing nets given straight guides, {kept} left as routed, "
      f"{widened} M6 guides over the slices widened")
if not rewritten:
    sys.exit("guides: no crossing net found")
odb.write_db(db, f"{level_dir}/7_1_guides.odb")
