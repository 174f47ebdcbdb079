#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
bound="${1:-${LATENCY_BOUND:-16}}"
out=build/latency
mkdir -p "$out"

# RTL FILES
mapfile -t rtl < <(python3 - <<'EOF'
import glob
import json

design = json.load(open("designs/tbu_top.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
EOF
)
if [ "${#rtl[@]}" -eq 0 ]; then
    echo "LATENCY FAIL: no RTL files listed in designs/tbu_top.json"
    exit 1
fi

# KIT CELL MODELS
cat > "$out/cells.sv" <<'EOF'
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
EOF

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-3}" \
        -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$out/obj" --top-module latency_tb -o latency \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
        "${rtl[@]}" tb/fakeram_256x64_model.sv "$out/cells.sv" tests/latency/latency_tb.sv \
        > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
    echo "LATENCY FAIL: the latency bench does not build, see $out/build.log"
    exit 1
fi

# RUN
status=0
"$out/obj/latency" "+bound=$bound" > "$out/latency.log" 2>&1 || status=$?
grep -v '^- ' "$out/latency.log"
if [ "$status" -ne 0 ] || ! grep -q '^LATENCY PASS' "$out/latency.log" || grep -q '^LATENCY FAIL' "$out/latency.log"; then
    echo "latency test failed (exit $status), see $out/latency.log"
    exit 1
fi
