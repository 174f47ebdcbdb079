import odb


# ENDPOINTS
# A net's endpoint is a point once it is fixed: a slice pin, a port or a
# held cell. A cell that is still unplaced is taken where the held register
# slice flops it shares a small net with stand, as the gates of a register
# slice. Any other top cell lands in the band, which lies north of all
# slices, so it is taken as the band at the other end's x.
def held_point(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def estimate_points(block, anchor_names, fanout):
    points = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("FIRM", "LOCKED"):
            continue
        anchors = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL", "RESET", "SCAN") or net.getITermCount() > fanout:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour != inst and neighbour.getName() in anchor_names:
                    anchors.append(held_point(neighbour))
        if anchors:
            points[inst.getName()] = (sum(x for x, _ in anchors) // len(anchors),
                                      sum(y for _, y in anchors) // len(anchors))
    return points


def pin_point(iterm, estimates):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        box = iterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if inst.getPlacementStatus() in ("FIRM", "LOCKED"):
        return held_point(inst)
    return estimates.get(inst.getName())


def port_point(bterm):
    box = bterm.getBPins()[0].getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def blocked(start, end, slices, tolerance):
    """Whether either L-shaped run from start to end passes over a slice."""
    (x0, y0), (x1, y1) = start, end

    def hits(xa, ya, xb, yb, box):
        low_x, high_x = sorted((xa, xb))
        low_y, high_y = sorted((ya, yb))
        return (low_x < box.xMax() - tolerance and high_x > box.xMin() + tolerance
                and low_y < box.yMax() - tolerance and high_y > box.yMin() + tolerance)

    for corner in ((x1, y0), (x0, y1)):
        if not any(hits(*start, *corner, box) or hits(*corner, *end, box) for box in slices):
            return False
    return True


def crossed(start, end, slices, tolerance):
    """Slices that a straight run from start to end passes over, nearest first.
    A pin on a slice's own edge lies within tolerance of it."""
    (x0, y0), (x1, y1) = start, end
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    hits = []
    for box in slices:
        if horizontal:
            low, high = sorted((x0, x1))
            along = box.yMin() < y1 < box.yMax() or box.yMin() < y0 < box.yMax()
            if along and low <= box.xMin() + tolerance and box.xMax() - tolerance <= high:
                hits.append((abs(min(box.xMin(), box.xMax(), key=lambda x: abs(x - x0)) - x0), box))
        else:
            low, high = sorted((y0, y1))
            along = box.xMin() < x1 < box.xMax() or box.xMin() < x0 < box.xMax()
            if along and low <= box.yMin() + tolerance and box.yMax() - tolerance <= high:
                hits.append((abs(min(box.yMin(), box.yMax(), key=lambda y: abs(y - y0)) - y0), box))
    return horizontal, [box for _, box in sorted(hits, key=lambda hit: hit[0])]


def entry(start, end, box, horizontal, gap):
    """Repeater site beside box on the side facing start, level with the run."""
    (x0, y0), (x1, y1) = start, end
    if horizontal:
        y = y1 if box.yMin() < y1 < box.yMax() else y0
        x = box.xMin() - gap if x0 < box.xMin() else box.xMax() + gap
        return x, y
    x = x1 if box.xMin() < x1 < box.xMax() else x0
    y = box.yMin() - gap if y0 < box.yMin() else box.yMax() + gap
    return x, y


def place_repeaters(block, master, gap, band_y, anchors, fanout=16):
    """Split every net that crosses a slice with a repeater at the slice edge
    facing its driver, fixed there, until no segment crosses a slice beyond
    its first. The segments are kept from the repairs, which could only put
    their buffers over the slice. Returns the repeaters."""
    slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    work = []
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
            continue
        if any(iterm.getMTerm().getName().upper() == "CLK" for iterm in net.getITerms()):
            continue
        # Wide nets, as the scan enable, are left to the repair's buffer
        # trees in the channels.
        if net.getITermCount() + net.getBTermCount() > fanout + 1:
            continue
        work.append(net)

    estimates = estimate_points(block, {inst.getName() for inst in anchors}, 20)
    repeaters = []
    own = {}
    while work:
        net = work.pop()
        driver = None
        driver_master = None
        sinks = []
        for iterm in net.getITerms():
            point = pin_point(iterm, estimates)
            if iterm.isOutputSignal():
                driver = point if point else "band"
                driver_master = iterm.getInst().getMaster().getName()
            elif iterm.isInputSignal():
                sinks.append((iterm, point))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                driver = port_point(bterm)
            else:
                sinks.append((bterm, port_point(bterm)))
        if driver is None or (driver_master or "").startswith("TIE"):
            continue

        # Sinks whose run from the driver passes over a slice, grouped by the
        # first slice crossed, the site in front of it and whether they lie
        # in the band
        groups = {}
        for term, point in sinks:
            if point is None and driver == "band":
                continue
            start = driver if driver != "band" else (point[0], band_y)
            end = point if point is not None else (driver[0], band_y)
            if not blocked(start, end, slices, gap):
                continue
            horizontal, boxes = crossed(start, end, slices, gap)
            boxes = [box for box in boxes if (box.xMin(), box.yMin()) != own.get(net.getName())]
            if not boxes:
                continue
            site = entry(start, end, boxes[0], horizontal, gap)
            exit_site = entry(end, start, boxes[0], horizontal, gap) if point is None else None
            key = (boxes[0].xMin(), boxes[0].yMin(), horizontal, site[1] if horizontal else site[0], point is None)
            groups.setdefault(key, (site, exit_site, []))[2].append(term)

        # Band sinks take a second repeater where the segment leaves the
        # slice, so that the segment ends there and the band's own wiring
        # stays free for the repairs.
        for key, (site, exit_site, terms) in groups.items():
            name = f"cross_{len(repeaters)}"
            repeater = repeater_at(block, master, name, site)
            segment = odb.dbNet_create(block, f"{name}_net")
            repeater.findITerm("A").connect(net)
            repeater.findITerm("Y").connect(segment)
            repeaters.append(repeater)
            own[segment.getName()] = key[:2]
            if exit_site is None:
                for term in terms:
                    term.disconnect()
                    term.connect(segment)
                work.append(segment)
                continue
            exit_repeater = repeater_at(block, master, f"{name}_exit", exit_site)
            band_net = odb.dbNet_create(block, f"{name}_exit_net")
            exit_repeater.findITerm("A").connect(segment)
            exit_repeater.findITerm("Y").connect(band_net)
            for term in terms:
                term.disconnect()
                term.connect(band_net)
            repeaters.append(exit_repeater)
    keep_segments(repeaters, True)
    return repeaters


def repeater_at(block, master, name, site):
    repeater = odb.dbInst_create(block, master, name)
    repeater.setOrigin(site[0] - master.getWidth() // 2, site[1] - master.getHeight() // 2)
    repeater.setPlacementStatus("FIRM")
    return repeater


def keep_segments(repeaters, keep):
    for repeater in repeaters:
        if not repeater.getName().endswith("_exit"):
            repeater.findITerm("Y").getNet().setDoNotTouch(keep)
