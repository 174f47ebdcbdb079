"""usage: openroad -python -no_init checks/dfm_compliance.py [--db LEVEL=PATH] [--rules flow/dfm_rules.tcl] [--report PATH]"""
import argparse
import bisect
import json
import os
import re
import sys
import traceback
from pathlib import Path

import odb

LEVELS = ["tbu_slice", "tbu_top"]
PADDING_SITES = 1
PADDED_PINS = 5
# Trunk wire on other layers this close to a pin of its net is the pin's
# access, where the router must come down to the pin's layer.
PIN_ACCESS_UM = 2.0

SECTIONS = ["rules applied", "reserved tracks", "clock trunks", "padding"]

results = []
lines = {section: [] for section in SECTIONS + ["inputs"]}
checked = set()


def report(passed, text, section="inputs", level=None):
    results.append(passed)
    line = f"{'PASS' if passed else 'FAIL'} {text}"
    lines[section].append(line)
    if level:
        checked.add((level, section))
    print(line)


def plain(name):
    return name.replace("\\", "")


# RULES
def read_rules(path):
    """Reserved layer, period and trunk layers of each level, from the rule script."""
    text = Path(path).read_text()
    rules = {}
    for level in LEVELS:
        match = re.search(rf"^\s*{level}\s*\{{(.*?)^\s*\}}", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path} has no rules for {level}")
        settings = dict((name, value.strip("{}").split())
                        for name, value in re.findall(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", match.group(1)))
        try:
            rules[level] = {"layer": settings["reserved_layer"][0],
                            "period": int(settings["reserved_period"][0]),
                            "trunk": settings["trunk_layers"]}
        except (KeyError, IndexError, ValueError) as error:
            raise ValueError(f"{path}: the rules for {level} lack {error}") from error
    return rules


def clock_ports(level):
    design = json.loads(Path(f"designs/{level}.json").read_text())
    return [clock["port"] for clock in design["clocks"]]


# MASTERS
def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))


def is_padded(master):
    """Flops, clock gates and cells with five or more signal pins, as the rule script lists them."""
    name = master.getName()
    return master.isCore() and (name.startswith(("DFF", "SDF", "ICG")) or signal_pins(master) >= PADDED_PINS)


def is_tree_cell(master):
    """A buffer or an inverter: one signal input and one output, and no state."""
    if master.isBlock() or master.getName().startswith(("DFF", "SDF", "ICG", "DH", "DL")):
        return False
    signals = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK")]
    return sorted(signals) == ["INPUT", "OUTPUT"]


# WIRES
def via_metal(via, x, y):
    """(layer name, box) of a via's metal, placed at x, y."""
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def wire_shapes(net):
    """(layer name, box) for every wire segment and every via's metal of a routed net."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                yield from via_metal(via, shape.point.x(), shape.point.y())
            else:
                yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def on_tracks(box, horizontal, tracks, half_width):
    """The reserved tracks whose centre band the box overlaps."""
    low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
    first = bisect.bisect_right(tracks, low - half_width)
    last = bisect.bisect_left(tracks, high + half_width)
    return tracks[first:last]


def check_reserved(block, tech, level, rule, units):
    layer = tech.findLayer(rule["layer"])
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise ValueError(f"no track grid on {rule['layer']}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = sorted(grid.getGridY() if horizontal else grid.getGridX())
    reserved = tracks[::rule["period"]]
    half_width = layer.getWidth() // 2
    where = f"reserved {rule['layer']} tracks (every {rule['period']}th of {len(tracks)})"

    signal = {}
    supply = {}
    examined = {"signal": 0, "supply": 0}
    for net in block.getNets():
        is_supply = net.getSigType() in ("POWER", "GROUND")
        boxes = []
        if is_supply:
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        boxes += via_metal(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY())
                    else:
                        boxes.append((sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
        else:
            boxes = list(wire_shapes(net))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None:
                        boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        on_layer = [box for name, box in boxes if name == rule["layer"]]
        examined["supply" if is_supply else "signal"] += len(on_layer)
        hits = [box for box in on_layer if on_tracks(box, horizontal, reserved, half_width)]
        if hits:
            (supply if is_supply else signal)[plain(net.getName())] = hits

    for kind, found in (("signal", signal), ("supply", supply)):
        shapes = sum(len(hits) for hits in found.values())
        if found:
            name, hits = next(iter(found.items()))
            box = hits[0]
            detail = (f"{shapes} {kind} shapes of {len(found)} nets on {where}, first {name} at "
                      f"({box[0] / units:.3f}, {box[1] / units:.3f})")
        else:
            detail = f"no {kind} shape on {len(reserved)} {where}"
        detail += f"; {examined[kind]} {kind} shapes on {rule['layer']} examined"
        report(not found, f"{level} {kind} wire on reserved tracks: {detail}", "reserved tracks", level)


def check_trunks(block, level, rule, units):
    permitted = set(rule["trunk"])
    reach = round(PIN_ACCESS_UM * units)

    def centre(box):
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

    def near(box, pins):
        return [index for index, (x, y) in enumerate(pins) if max(box[0] - x, x - box[2], box[1] - y, y - box[3]) <= reach]

    for port in clock_ports(level):
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            report(False, f"{level} clock trunk of {port}: no such port or net", "clock trunks", level)
            continue

        # Trunk nets drive only buffers and inverters. A net that reaches a
        # flop, clock gate, SRAM or block is a leaf net.
        trunk = []
        pending = [bterm.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
            children = []
            leaf = False
            for iterm in loads:
                inst = iterm.getInst()
                master = inst.getMaster()
                if is_tree_cell(master):
                    children += [out.getNet() for out in inst.getITerms()
                                 if out.getIoType() == "OUTPUT" and out.getNet() is not None]
                else:
                    leaf = True
                    if master.getName().startswith("ICG"):
                        children += [out.getNet() for out in inst.getITerms()
                                     if out.getIoType() == "OUTPUT" and out.getNet() is not None]
            if loads and not leaf:
                trunk.append(net)
            pending += children

        if not trunk:
            report(False, f"{level} clock trunk of {port}: no buffer drives only buffers, so no tree is built",
                   "clock trunks", level)
            continue

        # Wire by layer, pin access apart
        length = {}
        off_layer = 0.0
        access = 0.0
        offenders = []
        pin_count = 0
        accessed = 0
        for net in trunk:
            pins = [centre(iterm.getBBox()) for iterm in net.getITerms()]
            pins += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
            pin_count += len(pins)
            reached = set()
            for name, box in wire_shapes(net):
                size = max(box[2] - box[0], box[3] - box[1]) / units
                length[name] = length.get(name, 0.0) + size
                if name in permitted:
                    continue
                close = near(box, pins)
                if close:
                    access += size
                    reached.update(close)
                else:
                    off_layer += size
                    offenders.append(plain(net.getName()))
            accessed += len(reached)
        total = sum(length.values())
        if total == 0:
            report(False, f"{level} clock trunk of {port}: {len(trunk)} trunk nets carry no wire", "clock trunks", level)
            continue
        on_layers = sum(value for name, value in length.items() if name in permitted)
        layers = ", ".join(f"{name} {value:.1f}" for name, value in sorted(length.items(), key=lambda item: layer_order(item[0])))
        detail = (f"{len(trunk)} trunk nets, {total:.1f} um of wire ({layers}), {on_layers / total:.1%} on "
                  f"{'-'.join(rule['trunk'])}; pin access {access:.1f} um on other layers within "
                  f"{PIN_ACCESS_UM} um of {accessed} of {pin_count} trunk pins; "
                  f"{off_layer:.2f} um elsewhere beyond pin access")
        if offenders:
            detail += f" in {len(set(offenders))} nets (first {offenders[0]})"
        report(not offenders, f"{level} clock trunk of {port}: {detail}", "clock trunks", level)


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def check_padding(block, level, units):
    rows = list(block.getRows())
    if not rows:
        raise ValueError("the database has no rows")
    site = rows[0].getSite().getWidth()
    padded = {}
    by_row = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        if master.isBlock():
            macros.append(inst.getBBox())
            continue
        # Taps, fillers and decaps have no signal pin and take nothing from pin access.
        if signal_pins(master) == 0:
            continue
        box = inst.getBBox()
        by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
        if is_padded(master):
            padded[inst.getId()] = inst

    crowded = {}
    for cells in by_row.values():
        cells.sort(key=lambda cell: cell[0])
        for (_, left_end, left), (right_start, _, right) in zip(cells, cells[1:]):
            if right_start - left_end < PADDING_SITES * site:
                for inst in (left, right):
                    if inst.getId() in padded:
                        crowded[inst.getId()] = inst
    for inst in padded.values():
        box = inst.getBBox()
        for macro in macros:
            if macro.yMin() < box.yMax() and box.yMin() < macro.yMax() and \
                    macro.xMin() - PADDING_SITES * site < box.xMax() and box.xMin() < macro.xMax() + PADDING_SITES * site:
                crowded[inst.getId()] = inst

    classes = {}
    for inst in padded.values():
        kind = padded_class(inst.getMaster())
        counts = classes.setdefault(kind, [0, 0])
        counts[1] += 1
        counts[0] += inst.getId() in crowded
    by_class = ", ".join(f"{kind} {classes[kind][0]} of {classes[kind][1]}"
                         for kind in ("flops", "clock gates", "wide cells") if kind in classes)
    detail = (f"{len(crowded)} of {len(padded)} padded cells have a cell or macro within one site ({by_class}); "
              "taps, fillers and decaps are not counted as neighbours")
    if crowded:
        first = next(iter(crowded.values()))
        x, y = first.getLocation()
        detail += f"; first {plain(first.getName())} at ({x / units:.3f}, {y / units:.3f})"
    report(not crowded and bool(padded), f"{level} padding: {detail}", "padding", level)


def padded_class(master):
    name = master.getName()
    if name.startswith(("DFF", "SDF")):
        return "flops"
    if name.startswith("ICG"):
        return "clock gates"
    return "wide cells"


def check_level(level, path, rules):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != level:
        raise ValueError(f"{path} holds {block.getName()}, not {level}")
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    rule = rules[level]

    # The database must be routed and made under the same rules.
    if not any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")):
        raise ValueError(f"{path} has no routed signal net")
    recorded = odb.dbStringProperty_find(block, "dfm_reserved_tracks")
    expected = f"{rule['layer']} {rule['period']}"
    report(recorded is not None and recorded.getValue() == expected,
           f"{level} rules applied: the database records reserved tracks "
           f"'{recorded.getValue() if recorded else 'none'}', the rule script '{expected}'", "rules applied", level)

    for section, step in (("reserved tracks", lambda: check_reserved(block, tech, level, rule, units)),
                          ("clock trunks", lambda: check_trunks(block, level, rule, units)),
                          ("padding", lambda: check_padding(block, level, units))):
        try:
            step()
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            report(False, f"{level} {section}: could not be checked ({error})", section, level)


# REPORT FILE
def write_report(path, rules, rules_path, paths, levels):
    headings = {"inputs": "INPUTS", "rules applied": "RULES APPLIED"}
    if rules:
        headings["reserved tracks"] = "RESERVED TRACKS: no signal wire on " + ", ".join(
            f"every {rules[level]['period']}th {rules[level]['layer']} track in {level}" for level in levels)
        headings["clock trunks"] = "CLOCK TRUNKS: trunk wire on " + ", ".join(
            f"{'-'.join(rules[level]['trunk'])} in {level}" for level in levels) + \
            f", with wire on other layers within {PIN_ACCESS_UM} um of a pin of its net counted as pin access"
    else:
        headings["reserved tracks"] = "RESERVED TRACKS"
        headings["clock trunks"] = "CLOCK TRUNKS"
    headings["padding"] = (f"PADDING: {PADDING_SITES} site free on each side of every flop, clock gate "
                           f"and cell with {PADDED_PINS} or more signal pins")
    text = ["DFM compliance of the routed databases", ""]
    text += [f"rules: {rules_path}"]
    text += [f"{level}: {paths[level]}" for level in levels]
    if "tbu_top" in levels:
        text += ["The top's database holds the slices as abstracts, so its lines cover the top's own wires and cells."]
    for section in ["inputs"] + SECTIONS:
        if section == "inputs" and not lines[section]:
            continue
        text += ["", headings[section]] + lines[section]
    failed = results.count(False)
    text += ["", f"{len(results) - failed} passed, {failed} failed"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's routed database (default: build/LEVEL/6_final.odb)")
    parser.add_argument("--level", choices=LEVELS, action="append", help="one level only (default: both)")
    parser.add_argument("--rules", default="flow/dfm_rules.tcl")
    parser.add_argument("--report", type=Path, default=Path("build/checks/dfm_compliance.rpt"))
    args = parser.parse_args()

    paths = {level: Path(f"build/{level}/6_final.odb") for level in LEVELS}
    for entry in args.db:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--db takes LEVEL=PATH, got {entry}")
        paths[level] = Path(path)
    levels = args.level or LEVELS

    try:
        rules = read_rules(args.rules)
    except (OSError, ValueError) as error:
        report(False, f"rules: could not be read ({error})")
        rules = None
    if rules:
        for level in levels:
            try:
                if not paths[level].is_file():
                    raise ValueError(f"no database {paths[level]}")
                check_level(level, paths[level], rules)
            except Exception as error:
                traceback.print_exc(file=sys.stderr)
                report(False, f"{level}: could not be checked ({error})")

    # A section that gave no line for a level is a miss.
    for level in levels:
        for section in SECTIONS:
            if (level, section) not in checked:
                report(False, f"{level} {section}: not checked", section, level)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    write_report(args.report, rules, args.rules, paths, levels)
    print(f"report: {args.report}")
    sys.stdout.flush()
    # openroad -python reports a SystemExit as an error with its trace, so a
    # failing run leaves through os._exit.
    if failed or not results:
        os._exit(1)


if __name__ == "__main__":
    main()
