#!/usr/bin/env bash
# The check must fail on abstracts with a reserved track closed, an ordinary
# track opened, a pin moved off its edge, an obstruction above the routing
# layers or the keep-out opened, and on a database with a wire on a reserved
# track.
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-tbu_top}
lef=${2:-build/$level/abstract/$level.lef}
database=${3:-build/$level/6_final.odb}
work=build/checks/tests/abstract_tracks_$level
rm -rf $work
mkdir -p $work

fail_setup() {
    echo "abstract_tracks: $1"
    echo "0 passed, 1 failed"
    exit 1
}
[ -f "$lef" ] || fail_setup "no abstract $lef"
[ -f "$database" ] || fail_setup "no database $database"

# SPOILED ABSTRACTS
python3 - "$lef" "$level" "$work" <<'EOF' > $work/spoil.log 2>&1
import re
import sys

source, level, work = sys.argv[1:]
text = open(source).read()
layer, vertical, above = {"tbu_slice": ("M6", False, "M7"), "tbu_top": ("M7", True, "M8")}[level]
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())


def write(name, spoiled, what):
    if spoiled == text:
        sys.exit(f"spoil: {name} left the abstract as it was")
    open(f"{work}/{name}.lef", "w").write(spoiled)
    print(f"spoil: {name}: {what}")


# The obstructions of the reserved layer (strips, or one per track), in
# order across the tracks; a reserved track lies in a gap that can hold a
# wire (at least 0.09 um), and the gap in the middle of those is closed.
obs = text.index("\n  OBS\n")
block = re.compile(rf"(\n    LAYER {layer}[^\n]*;\n)((?:     RECT [^\n]*\n)+)")
match = block.search(text, obs)
lines = match.group(2).splitlines(keepends=True)
strips = sorted((tuple(float(value) for value in line.split()[1:5]), line) for line in lines)
strips.sort(key=lambda strip: strip[0][0] if vertical else strip[0][1])
low, high = (0, 2) if vertical else (1, 3)
gaps = [index for index in range(len(strips) - 1)
        if strips[index + 1][0][low] - strips[index][0][high] >= 0.09]
if not gaps:
    sys.exit("spoil: no gap between the reserved layer's obstructions holds a track")
pick = gaps[len(gaps) // 2]
(first, _), (second, removed) = strips[pick], strips[pick + 1]

# A reserved track closed by a strip across the gap between two strips
if vertical:
    bridge = f"     RECT  {first[2]:.3f} {first[1]:.3f} {second[0]:.3f} {first[3]:.3f} ;\n"
    where = f"x = {first[2]:.3f} to {second[0]:.3f} um"
else:
    bridge = f"     RECT  {first[0]:.3f} {first[3]:.3f} {first[2]:.3f} {second[1]:.3f} ;\n"
    where = f"y = {first[3]:.3f} to {second[1]:.3f} um"
write("closed", text[:match.end(1)] + bridge + text[match.end(1):], f"reserved {layer} track closed at {where}")

# Ordinary tracks opened by removing one strip
write("opened", text.replace(removed, "", 1), f"{layer} strip {removed.split()[1:5]} removed")

# A pin moved 1 um into the block
pin = re.search(r"\n  PIN (\S+)\n    DIRECTION[^\n]*\n    USE SIGNAL ;\n    PORT\n      LAYER \S+ ;\n        RECT  ([^;]*);", text)
x1, y1, x2, y2 = (float(value) for value in pin.group(2).split())
if x1 == 0:
    moved = (x1 + 1, y1, x2 + 1, y2)
elif x2 == width:
    moved = (x1 - 1, y1, x2 - 1, y2)
elif y1 == 0:
    moved = (x1, y1 + 1, x2, y2 + 1)
else:
    moved = (x1, y1 - 1, x2, y2 - 1)
rect = " ".join(f"{value:.3f}" for value in moved) + " "
write("pin", text[:pin.start(2)] + rect + text[pin.end(2):], f"pin {pin.group(1)} moved 1 um off its edge")

# An obstruction on the first layer that must stay free
end = text.index("\n  END\n", obs)
write("above", text[:end] + f"\n    LAYER {above} ;\n     RECT  1.000 1.000 2.000 2.000 ;" + text[end:],
      f"obstruction on {above}")

# The keep-out of the top opened on M7
if level == "tbu_top":
    keepout = f"     RECT  {width - 30:.3f} {height - 30:.3f} {width:.3f} {height:.3f} ;\n"
    write("keepout", text.replace(keepout, "", 1), "M7 obstruction over the keep-out removed")
EOF
spoil_status=$?
cat $work/spoil.log
[ $spoil_status -eq 0 ] || fail_setup "the spoiled abstracts could not be made"

# SPOILED DATABASE
# A 2 um VDD stripe on a reserved track in the middle of the block
cat > $work/spoil_db.py <<'EOF'
import sys

import odb

source, target, level = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
name, period = {"tbu_slice": ("M6", 5), "tbu_top": ("M7", 4)}[level]
layer = db.getTech().findLayer(name)
grid = block.findTrackGrid(layer)
vertical = layer.getDirection() == "VERTICAL"
tracks = sorted(grid.getGridX() if vertical else grid.getGridY())[::period]
die = block.getDieArea()
track = tracks[len(tracks) // 2 + 1]
half = layer.getWidth() // 2
length = 2 * block.getDbUnitsPerMicron()
middle = ((die.yMin() + die.yMax()) if vertical else (die.xMin() + die.xMax())) // 2
swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
if vertical:
    odb.dbSBox_create(swire, layer, track - half, middle, track + half, middle + length, "STRIPE")
else:
    odb.dbSBox_create(swire, layer, middle, track - half, middle + length, track + half, "STRIPE")
odb.write_db(db, target)
print(f"spoil: VDD stripe on the reserved {name} track at {track / block.getDbUnitsPerMicron():.3f} um")
EOF
if ! openroad -python -no_init $work/spoil_db.py "$database" $work/spoiled.odb $level > $work/spoil_db.log 2>&1; then
    tail -n 20 $work/spoil_db.log
    fail_setup "the spoiled database could not be made"
fi
grep '^spoil:' $work/spoil_db.log

# CHECKS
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
run() {
    openroad -python -no_init checks/abstract_tracks.py --level $level --lef $level=$2 --db $level=$3 \
        > $work/$1.log 2>&1
    echo $? > $work/$1.status
    grep -E '^(PASS|FAIL) |passed, .* failed$' $work/$1.log | sed "s/^/$1: /"
}
reserved=$([ $level = tbu_top ] && echo M7 || echo M6)

run clean "$lef" "$database"
expect "the unspoiled abstract passes" "[ \$(cat $work/clean.status) -eq 0 ]"

run closed $work/closed.lef "$database"
expect "a closed reserved track fails" \
    "[ \$(cat $work/closed.status) -ne 0 ] && grep -q '^FAIL $level open $reserved tracks: .*1 reserved but obstructed' $work/closed.log"

run opened $work/opened.lef "$database"
expect "opened ordinary tracks fail" \
    "[ \$(cat $work/opened.status) -ne 0 ] && grep -q '^FAIL $level open $reserved tracks: .*open but not reserved' $work/opened.log \
     && grep -q '^FAIL $level obstructions: $reserved leaves' $work/opened.log"

run pin $work/pin.lef "$database"
expect "a pin off its edge fails" \
    "[ \$(cat $work/pin.status) -ne 0 ] && grep -q '^FAIL $level pins on their edges: 1 wrong,' $work/pin.log"

run above $work/above.lef "$database"
expect "an obstruction above the routing layers fails" \
    "[ \$(cat $work/above.status) -ne 0 ] && grep -q '^FAIL $level obstructions: obstructions on M' $work/above.log"

if [ $level = tbu_top ]; then
    run keepout $work/keepout.lef "$database"
    expect "a keep-out left open fails" \
        "[ \$(cat $work/keepout.status) -ne 0 ] && grep -q '^FAIL $level keep-out: .*first M7 left open' $work/keepout.log"
fi

run wire "$lef" $work/spoiled.odb
expect "a wire on an open track fails" \
    "[ \$(cat $work/wire.status) -ne 0 ] && grep -q '^FAIL $level open tracks against spoiled.odb: 1 open tracks carry' $work/wire.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
