"""usage: openroad -python -no_init checks/abstract_tracks.py [--lef LEVEL=PATH] [--db LEVEL=PATH] [--level LEVEL]"""
import argparse
import bisect
import os
import re
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from dfm_compliance import LEVELS, plain, read_rules, via_metal, wire_shapes  # noqa: E402

TOP_ROUTING_LAYER = {"tbu_slice": 6, "tbu_top": 7}
KEEPOUT_UM = {"tbu_slice": 0.0, "tbu_top": 30.0}
POWER_LAYERS = ["V8", "M8", "M9"]  # supply pins may cross the keep-out
PIN_SIDES = {
    "tbu_slice": [(r"key_.*|clk|rst_n|stat_.*", "north"), (r"te_.*", "east"), (r"scan_.*", "south")],
    "tbu_top": [(r"proj_.*|clk|rst_n", "west"), (r"te_.*", "east"), (r"ring_.*|scan_.*", "south")],
}

results = []


def report(passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {text}")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Fraction(0), Fraction(0))
        self.block = False
        self.pins = {}
        self.obstructions = []


def read_lef(path, level):
    """The macro of the level from an abstract LEF, with every pin and obstruction rectangle in microns."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def expect(word, after):
        found = take()
        if found != word:
            raise ValueError(f"{path}: '{found}' after {after}, expected '{word}'")

    def shapes(owner):
        found = []
        layer = None
        while (word := take()) != "END":
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                words = statement()
                if words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    raise ValueError(f"{path}: unread RECT in {owner}")
                found.append((layer, tuple(Fraction(value) for value in words)))
            elif word == "CLASS":
                statement()
            else:
                raise ValueError(f"{path}: '{word}' in {owner} is not read by this check")
        return found

    macros = {}
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            while (word := take()) != "END":
                statement()
            expect("UNITS", "END")
        elif word == "MACRO":
            macro = Macro(take())
            macros[macro.name] = macro
            while (word := take()) != "END":
                if word == "SIZE":
                    words = statement()
                    macro.size = (Fraction(words[0]), Fraction(words[2]))
                elif word == "ORIGIN":
                    words = statement()
                    macro.origin = (Fraction(words[0]), Fraction(words[1]))
                elif word == "CLASS":
                    macro.block = statement()[0] == "BLOCK"
                elif word in ("FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
                    statement()
                elif word == "PIN":
                    name = take()
                    pin = macro.pins[name] = {"use": "SIGNAL", "rects": []}
                    while (word := take()) != "END":
                        if word == "PORT":
                            pin["rects"] += shapes(f"pin {name}")
                        elif word == "USE":
                            pin["use"] = statement()[0]
                        elif word in ("DIRECTION", "SHAPE", "TAPERRULE", "PROPERTY") or word.startswith("ANTENNA"):
                            statement()
                        else:
                            raise ValueError(f"{path}: '{word}' in pin {name} is not read by this check")
                    expect(name, f"END of pin {name}")
                elif word == "OBS":
                    macro.obstructions += shapes("OBS")
                else:
                    raise ValueError(f"{path}: '{word}' in macro {macro.name} is not read by this check")
            expect(macro.name, f"END of macro {macro.name}")
        elif word == "END":
            expect("LIBRARY", "END")
        else:
            raise ValueError(f"{path}: '{word}' is not read by this check")
    if level not in macros:
        raise ValueError(f"{path} has no macro {level}")
    macro = macros[level]
    if macro.size is None:
        raise ValueError(f"{path}: macro {level} has no SIZE")
    if macro.origin != (0, 0):
        raise ValueError(f"{path}: macro {level} has ORIGIN {macro.origin}, which this check does not apply")
    return macro


# GEOMETRY
def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(rects):
    """Area covered by the rectangles, by a sweep across x."""
    events = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(events, events[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                covered += (high - low) if high is not None else 0
                low, high = bottom, top
            else:
                high = max(high, top)
        covered += (high - low) if high is not None else 0
        area += covered * (right - left)
    return area


def outside_of(rect, cut):
    """The parts of rect that lie outside cut."""
    if not overlap(rect, cut):
        return [rect]
    pieces = []
    if rect[1] < cut[1]:
        pieces.append((rect[0], rect[1], rect[2], cut[1]))
    if rect[3] > cut[3]:
        pieces.append((rect[0], cut[3], rect[2], rect[3]))
    low, high = max(rect[1], cut[1]), min(rect[3], cut[3])
    if rect[0] < cut[0]:
        pieces.append((rect[0], low, cut[0], high))
    if rect[2] > cut[2]:
        pieces.append((cut[2], low, rect[2], high))
    return pieces


def clip(rect, die):
    return (max(rect[0], die[0]), max(rect[1], die[1]), min(rect[2], die[2]), min(rect[3], die[3]))


# DATABASE
def own_shapes(block, layer_name):
    """(low, high, owner) across the track direction for every shape of the block on the layer:
    routed and special wires of every net, pins, and the outline of any macro with shapes there."""
    found = []
    for net in block.getNets():
        boxes = [box for name, box in wire_shapes(net) if name == layer_name]
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    boxes += [box for name, box in via_metal(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY())
                              if name == layer_name]
                elif sbox.getTechLayer().getName() == layer_name:
                    boxes.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found += [(box, plain(net.getName())) for box in boxes]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        layers |= {box.getTechLayer().getName() for mterm in master.getMTerms() for mpin in mterm.getMPins()
                   for box in mpin.getGeometry() if box.getTechLayer()}
        if layer_name in layers:
            box = inst.getBBox()
            found.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), plain(inst.getName())))
    return found


def tracks_hit(tracks, low, high, reach):
    """Tracks whose band of half-width reach overlaps the interval (low, high)."""
    return tracks[bisect.bisect_right(tracks, low - reach):bisect.bisect_left(tracks, high + reach)]


# CHECKS
def check_level(level, lef_path, db_path, rule):
    macro = read_lef(lef_path, level)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(db_path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ValueError(f"{db_path} holds no design")
    if block.getName() != level:
        raise ValueError(f"{db_path} holds {block.getName()}, not {level}")
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    x0, y0 = die_box.xMin(), die_box.yMin()
    die = (0, 0, die_box.xMax() - x0, die_box.yMax() - y0)

    def to_units(value, where):
        scaled = value * units
        if scaled.denominator != 1:
            raise ValueError(f"{lef_path}: {float(value)} um in {where} is off the database grid")
        return int(scaled)

    def rect_units(rect, where):
        return tuple(to_units(value, where) for value in rect)

    def um(value):
        return f"{value / units:.3f}"

    # OUTLINE
    size = (to_units(macro.size[0], "SIZE"), to_units(macro.size[1], "SIZE"))
    report(macro.block and size == die[2:],
           f"{level} abstract outline: CLASS {'BLOCK' if macro.block else 'not BLOCK'}, SIZE {um(size[0])} x "
           f"{um(size[1])} um, database die {um(die[2])} x {um(die[3])} um")

    recorded = odb.dbStringProperty_find(block, "dfm_reserved_tracks")
    expected_rule = f"{rule['layer']} {rule['period']}"
    report(recorded is not None and recorded.getValue() == expected_rule,
           f"{level} rules applied: the database records reserved tracks "
           f"'{recorded.getValue() if recorded else 'none'}', the rule script '{expected_rule}'")

    # PINS
    signal_bterms = {plain(bterm.getName()) for bterm in block.getBTerms()
                     if bterm.getSigType() not in ("POWER", "GROUND")}
    signal_pins = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = sorted(name for name in macro.pins if name not in signal_pins)
    wrong = [f"{name} is in the database but not in the abstract" for name in sorted(signal_bterms - set(signal_pins))]
    wrong += [f"{name} is in the abstract but not in the database" for name in sorted(set(signal_pins) - signal_bterms)]
    by_side = {}
    for name, pin in sorted(signal_pins.items()):
        base = name.split("[")[0]
        sides = [side for pattern, side in PIN_SIDES[level] if re.fullmatch(pattern, base)]
        if not sides:
            wrong.append(f"{name} has no edge in the rules")
            continue
        if not pin["rects"]:
            wrong.append(f"{name} has no shape")
            continue
        for layer, rect in pin["rects"]:
            box = rect_units(rect, f"pin {name}")
            edge = {"west": box[0] == die[0], "east": box[2] == die[2],
                    "south": box[1] == die[1], "north": box[3] == die[3]}
            inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
            if not inside or not edge[sides[0]]:
                wrong.append(f"{name} on {layer} at ({um(box[0])}, {um(box[1])}) is off the {sides[0]} edge")
            else:
                metal = re.fullmatch(r"M(\d+)", layer)
                if not metal or int(metal.group(1)) > TOP_ROUTING_LAYER[level]:
                    wrong.append(f"{name} is on {layer}")
        by_side[sides[0]] = by_side.get(sides[0], 0) + 1
    counts = ", ".join(f"{count} {side}" for side, count in sorted(by_side.items()))
    detail = f"{len(signal_pins)} signal pins ({counts}), {len(supply_pins)} supply pins ({' '.join(supply_pins)})"
    if wrong:
        detail = f"{len(wrong)} wrong, first {wrong[0]}; {detail}"
    report(not wrong, f"{level} pins on their edges: {detail}")

    # OPEN TRACKS OF THE ABSTRACT
    # Inside the keep-out the reserved tracks are obstructed too, since
    # nothing may be routed there below M8.
    keepout = round(KEEPOUT_UM[level] * units)
    keepout_rect = (die[2] - keepout, die[3] - keepout, die[2], die[3]) if keepout else None
    layer = tech.findLayer(rule["layer"])
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise ValueError(f"no track grid on {rule['layer']} in {db_path}")
    vertical = layer.getDirection() == "VERTICAL"
    tracks = sorted(x - x0 for x in grid.getGridX()) if vertical else sorted(y - y0 for y in grid.getGridY())
    reserved = tracks[::rule["period"]]
    half_width = layer.getWidth() // 2
    reach = half_width + layer.getSpacing()
    across = (0, 2) if vertical else (1, 3)
    obstructions = {}
    for name, rect in macro.obstructions:
        obstructions.setdefault(name, []).append(rect_units(rect, f"OBS on {name}"))
    closed = set()
    for rect in obstructions.get(rule["layer"], []):
        if keepout_rect and clip(rect, keepout_rect) == rect:
            continue
        closed.update(tracks_hit(tracks, rect[across[0]], rect[across[1]], reach))
    opened = [track for track in tracks if track not in closed]
    extra = sorted(set(opened) - set(reserved))
    shut = sorted(set(reserved) - set(opened))
    detail = (f"{len(opened)} of {len(tracks)} {rule['layer']} tracks open over the whole outline"
              + (" but the keep-out" if keepout_rect else "") + ", "
              f"{len(reserved)} reserved (every {rule['period']}th from the first)")
    if extra:
        detail += f"; {len(extra)} open but not reserved, first at {um(extra[0])}"
    if shut:
        detail += f"; {len(shut)} reserved but obstructed, first at {um(shut[0])}"
    report(not extra and not shut, f"{level} open {rule['layer']} tracks: {detail}")

    # OBSTRUCTIONS
    top_layer = TOP_ROUTING_LAYER[level]
    problems = []
    for number in range(1, top_layer + 1):
        name = f"M{number}"
        holes = []
        if name == rule["layer"]:
            holes += [(track - reach, die[1], track + reach, die[3]) if vertical else
                      (die[0], track - reach, die[2], track + reach) for track in reserved]
        holes = [clip(hole, die) for hole in holes]
        if keepout_rect:
            holes = [piece for hole in holes for piece in outside_of(hole, keepout_rect)]
        rects = obstructions.get(name, [])
        outside = [rect for rect in rects if clip(rect, die) != rect]
        in_hole = [rect for rect in rects if any(overlap(rect, hole) for hole in holes)]
        # On the reserved layer an abstract may obstruct track by track: a
        # gap between two obstructions that can't hold a wire of the
        # layer's width at its spacing from both counts as closed.
        grow = (2 * reach - 1) // 2 if name == rule["layer"] else 0
        grown = [clip((rect[0] - grow, rect[1], rect[2] + grow, rect[3]) if vertical else
                      (rect[0], rect[1] - grow, rect[2], rect[3] + grow), die) for rect in rects]
        missing = die[2] * die[3] - union_area(holes + grown)
        if not rects:
            problems.append(f"{name} has no obstruction")
        elif outside:
            problems.append(f"{name} obstruction outside the outline at ({um(outside[0][0])}, {um(outside[0][1])})")
        elif in_hole:
            problems.append(f"{name} obstruction over an open area at ({um(in_hole[0][0])}, {um(in_hole[0][1])})")
        elif missing:
            problems.append(f"{name} leaves {missing / units / units:.3f} um2 open beyond the reserved tracks")
    free = [f"M{number}" for number in range(top_layer + 1, 10)] + [f"V{number}" for number in range(top_layer, 9)]
    above = sorted({name for name in obstructions if name in free})
    if above:
        problems.append(f"obstructions on {', '.join(above)}")
    detail = (f"M1-M{top_layer} obstructed over the outline except the open {rule['layer']} tracks"
              + (" outside the keep-out" if keepout_rect else "") + f", {free[0]}-M9 free")
    report(not problems, f"{level} obstructions: {'; '.join(problems) or detail}")

    # KEEP-OUT
    # The database blocks the keep-out for the level's own cells and wires
    # on M1-M7, and the abstract obstructs it on the same layers, so that
    # the SoC routes nothing there either.
    if keepout_rect:
        open_layers = [f"M{number}" for number in range(1, 8)
                       if union_area([clip(rect, keepout_rect) for rect in obstructions.get(f"M{number}", [])
                                      if overlap(rect, keepout_rect)]) < keepout * keepout]
        inside = [f"{name} left open" for name in open_layers]
        inside += [f"pin {name} on {layer}" for name, pin in macro.pins.items() for layer, rect in pin["rects"]
                   if layer not in POWER_LAYERS and overlap(rect_units(rect, f"pin {name}"), keepout_rect)]
        area = (keepout_rect[0] + x0, keepout_rect[1] + y0, keepout_rect[2] + x0, keepout_rect[3] + y0)

        def covered(box):
            return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]

        blocked = [f"M{number}" for number in range(1, 8)
                   if any(obstruction.getBBox().getTechLayer() is not None
                          and obstruction.getBBox().getTechLayer().getName() == f"M{number}"
                          and covered(obstruction.getBBox()) for obstruction in block.getObstructions())]
        placement = any(not blockage.isSoft() and covered(blockage.getBBox()) for blockage in block.getBlockages())
        problems = [f"the abstract has {len(inside)} faults there, first {inside[0]}"] if inside else []
        if len(blocked) < 7:
            problems.append(f"the database blocks only {', '.join(blocked) or 'no layer'} of M1-M7")
        if not placement:
            problems.append("the database has no placement blockage over it")
        report(not problems, f"{level} keep-out: {KEEPOUT_UM[level]:.0f} x {KEEPOUT_UM[level]:.0f} um at the "
               "north-east corner: " + ("; ".join(problems) if problems else
                                        "blocked on placement and M1-M7 in the database, "
                                        "obstructed on M1-M7 and free of pins below M8 in the abstract"))

    # OPEN TRACKS AGAINST THE DATABASE
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
    used = {}
    shapes = own_shapes(block, rule["layer"])
    for box, owner in shapes:
        low, high = (box[0] - x0, box[2] - x0) if vertical else (box[1] - y0, box[3] - y0)
        for track in tracks_hit(tracks, low, high, reach):
            used.setdefault(track, owner)
    taken = [track for track in opened if track in used]
    free_tracks = [track for track in tracks if track not in used]
    detail = (f"{len(opened)} open tracks, {len(free_tracks)} of {len(tracks)} {rule['layer']} tracks free of the "
              f"database's {len(shapes)} shapes on {rule['layer']} "
              f"({'routed' if routed else 'no routed signal wire, supply and pins only'}), "
              f"{len(free_tracks) - len(opened) + len(taken)} free tracks not opened")
    if taken:
        first = taken[0]
        detail = f"{len(taken)} open tracks carry the level's own shapes, first at {um(first)} ({used[first]}); " + detail
    report(not taken, f"{level} open tracks against {Path(db_path).name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--lef", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's abstract (default: build/LEVEL/abstract/LEVEL.lef)")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=PATH",
                        help="the level's routed database (default: build/LEVEL/6_final.odb)")
    parser.add_argument("--level", choices=LEVELS, action="append", help="one level only (default: both)")
    parser.add_argument("--rules", default="flow/dfm_rules.tcl")
    args = parser.parse_args()

    lefs = {level: Path(f"build/{level}/abstract/{level}.lef") for level in LEVELS}
    databases = {level: Path(f"build/{level}/6_final.odb") for level in LEVELS}
    for paths, entries in ((lefs, args.lef), (databases, args.db)):
        for entry in entries:
            level, _, path = entry.partition("=")
            if level not in LEVELS or not path:
                parser.error(f"expected LEVEL=PATH, got {entry}")
            paths[level] = Path(path)

    try:
        rules = read_rules(args.rules)
    except (OSError, ValueError) as error:
        report(False, f"rules: could not be read ({error})")
        rules = None
    if rules:
        for level in args.level or LEVELS:
            try:
                for path in (lefs[level], databases[level]):
                    if not path.is_file():
                        raise ValueError(f"no file {path}")
                print(f"{level}: {lefs[level]} against {databases[level]}")
                check_level(level, lefs[level], databases[level], rules[level])
            except Exception as error:
                traceback.print_exc(file=sys.stderr)
                report(False, f"{level}: could not be checked ({error})")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.stdout.flush()
    # openroad -python reports a SystemExit as an error with its trace, so a
    # failing run leaves through os._exit.
    if failed or not results:
        os._exit(1)


if __name__ == "__main__":
    main()
