#!/usr/bin/env bash
# The handoff run of the testbench with a check bound into the ring-to-core
# crossing, which the sign-off bench may not reach. With --bad the run is
# made on a patched copy of the crossing and must fail.
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/handoff
bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    out=build/handoff_bad
fi
mkdir -p "$out"

# RTL FILES
mapfile -t rtl < <(python3 - <<'PYTHON'
import glob
import json

design = json.load(open("designs/tbu_top.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
PYTHON
)
if [ "${#rtl[@]}" -eq 0 ]; then
    echo "HANDOFF FAIL: no RTL files listed in designs/tbu_top.json"
    exit 1
fi

# BAD INPUT
# The crossing reloads its held word in every ring cycle, from the ring
# registers rather than the applied copy, so a register write changes it.
patch() {
    local name=$1 expression=$2
    for i in "${!rtl[@]}"; do
        if [ "$(basename "${rtl[$i]}")" = "$name" ]; then
            sed -E "$expression" "${rtl[$i]}" > "$out/$name"
            if cmp -s "${rtl[$i]}" "$out/$name"; then
                echo "HANDOFF FAIL: the bad-input patch no longer matches rtl/$name"
                exit 1
            fi
            rtl[$i]="$out/$name"
        fi
    done
}
if [ "$bad" -eq 1 ]; then
    patch tbu_ring_cdc.sv 's/^( *)if \(send\) begin$/\1if (1'"'"'b1) begin/'
    patch tbu_ring_node.sv 's/= applied_(tiles_[xy]_m1);/= \1;/'
fi

# KIT CELL MODELS
cat > "$out/cells.sv" <<'VERILOG'
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic enable_latched;
    always_latch if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-3}" \
        -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$out/obj" --top-module tbu_tb -o handoff \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
        "${rtl[@]}" tb/fakeram_256x64_model.sv "$out/cells.sv" tb/tbu_tb.sv tests/handoff/held_word_check.sv \
        > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
    echo "HANDOFF FAIL: the bench does not build, see $out/build.log"
    exit 1
fi

# RUN
status=0
"$out/obj/handoff" +test=handoff +period_ns=0.909 > "$out/handoff.log" 2>&1 || status=$?
passed=0
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$out/handoff.log" \
        && ! grep -q -e 'HELD WORD FAIL' -e 'BENCH FAIL' "$out/handoff.log"; then
    passed=1
fi
grep -m 5 -e 'HELD WORD FAIL' -e 'BENCH FAIL' -e 'held word check' "$out/handoff.log" || true

if [ "$bad" -eq 1 ]; then
    if [ "$passed" -eq 1 ] || ! grep -q 'HELD WORD FAIL' "$out/handoff.log"; then
        echo "HANDOFF FAIL: the held-word check passed a crossing that reloads its word in every cycle"
        exit 1
    fi
    echo "HANDOFF PASS: the held-word check fails on the bad input, as it must"
    exit 0
fi
if [ "$passed" -ne 1 ]; then
    echo "HANDOFF FAIL: see $out/handoff.log"
    exit 1
fi
echo "HANDOFF PASS"
