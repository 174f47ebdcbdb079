#!/usr/bin/env bash
# The check must fail on routed slices with one signal wire drawn along a
# reserved M6 track, with clock trunk wire on M2 away from its pins, and with
# a cell moved against a flop, and say so in its report file.
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/tbu_slice/6_final.odb}
work=build/checks/tests/dfm_compliance
rm -rf $work
mkdir -p $work

# SPOILED DATABASES
# track: a net that already has M6 wire gets one more M6 segment, 2 um long,
# on a reserved track inside the core.
# trunk: the clk root net, which drives only buffers, gets a 5 um M2 segment
# in the middle of the core.
# padding: the first cell with signal pins to the east of a flop, and not a
# flop itself, is moved against the flop.
cat > $work/spoil.py <<'EOF'
import sys

import odb

source, target, case = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def add_segment(net, layer, x, y, length):
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + length, y)
    encoder.end()


if case == "track":
    layer = tech.findLayer("M6")
    tracks = sorted(block.findTrackGrid(layer).getGridY())
    reserved = [y for y in tracks[::5] if core.yMin() < y < core.yMax()]
    y = reserved[len(reserved) // 2]
    x = core.xMin() + (core.xMax() - core.xMin()) // 3
    net = next(net for net in block.getNets()
               if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None and not net.getBTerms())
    add_segment(net, layer, x, y, 2 * dbu)
    print(f"spoil: {net.getName()} has an M6 wire on the reserved track at y = {y / dbu:.3f} um")

elif case == "trunk":
    net = block.findBTerm("clk").getNet()
    loads = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    if not loads or not all(name.startswith(("BUF", "INV", "HB")) for name in loads):
        sys.exit(f"spoil: the clk root net drives {loads}, not buffers alone")
    layer = tech.findLayer("M2")
    grid = block.findTrackGrid(layer)
    tracks = sorted(grid.getGridY())
    y = min(tracks, key=lambda track: abs(track - (core.yMin() + core.yMax()) // 2))
    x = (core.xMin() + core.xMax()) // 2
    add_segment(net, layer, x, y, 5 * dbu)
    print(f"spoil: {net.getName()} has a 5 um M2 wire at ({x / dbu:.3f}, {y / dbu:.3f}) um")

elif case == "padding":
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and any(mterm.getSigType() in ("SIGNAL", "CLOCK") for mterm in master.getMTerms()):
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    moved = None
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for flop, neighbour in zip(cells, cells[1:]):
            name = neighbour.getMaster().getName()
            if flop.getMaster().getName().startswith(("DFF", "SDF")) and not name.startswith(("DFF", "SDF", "ICG")) \
                    and len([mterm for mterm in neighbour.getMaster().getMTerms()
                             if mterm.getSigType() in ("SIGNAL", "CLOCK")]) < 5:
                x, y = neighbour.getLocation()
                neighbour.setLocation(flop.getBBox().xMax(), y)
                moved = (neighbour, flop)
                break
        if moved:
            break
    if not moved:
        sys.exit("spoil: no flop with a plain cell to its east")
    print(f"spoil: {moved[0].getName()} moved against {moved[1].getName()}")

odb.write_db(db, target)
EOF

passed=0
failed=0
expect() {
    if eval "$2"; then
        echo "ok: $1"
        passed=$((passed + 1))
    else
        echo "not ok: $1"
        failed=$((failed + 1))
    fi
}

for case in track trunk padding; do
    if ! openroad -python -no_init $work/spoil.py "$database" $work/$case.odb $case > $work/spoil_$case.log 2>&1; then
        tail -n 20 $work/spoil_$case.log
        echo "dfm_compliance: the spoiled copy '$case' could not be made"
        failed=$((failed + 1))
        continue
    fi
    grep '^spoil:' $work/spoil_$case.log
    openroad -python -no_init checks/dfm_compliance.py --level tbu_slice --db tbu_slice=$work/$case.odb \
        --report $work/$case.rpt > $work/check_$case.log 2>&1
    echo $? > $work/$case.status
    grep -E '^(PASS|FAIL) |passed, .* failed$' $work/check_$case.log | sed "s/^/$case: /"
done

# A case whose copy could not be made has no status and counts as not failing.
check_failed() {
    [ -f $work/$1.status ] && [ "$(cat $work/$1.status)" -ne 0 ]
}
expect "the reserved track fails" \
    "check_failed track && grep -q '^FAIL tbu_slice signal wire on reserved tracks: 1 signal shapes' $work/check_track.log"
expect "the trunk wire off its layers fails" \
    "check_failed trunk && grep -q '^FAIL tbu_slice clock trunk of clk: .* 5\.0[0-9] um elsewhere beyond pin access' $work/check_trunk.log"
expect "the crowded flop fails" \
    "check_failed padding && grep -q '^FAIL tbu_slice padding: [12] of ' $work/check_padding.log"
expect "each report file holds its failure under the section's heading" \
    "grep -s -A3 '^RESERVED TRACKS' $work/track.rpt | grep -q '^FAIL' && grep -s -A3 '^CLOCK TRUNKS' $work/trunk.rpt | grep -q '^FAIL' \
     && grep -s -A3 '^PADDING' $work/padding.rpt | grep -q '^FAIL'"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
