#!/bin/bash
# Builds the latency harness with Verilator and checks every label against
# the limit (default 12 cycles, or the first argument).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
limit=${1:-12}
# LATENCY_DESIGN names another design file (the ECO revision's), LATENCY_BUILD
# its own build folder.
design=${LATENCY_DESIGN:-design.json}
work=$root/${LATENCY_BUILD:-build/check_latency}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$root"

files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# The clock gate cell comes from the kit as a UDP, which Verilator does not
# read, so the harness carries its own latch model.
cat > "$work/clock_gate_cell.sv" <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --Mdir "$work/obj" --top-module latency_tb -o latency -Irtl \
  "$work/clock_gate_cell.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $files tests/check_latency/latency_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "LATENCY FAIL: harness did not build"; exit 1; }

"$work/obj/latency" +limit="$limit" | tee "$work/run.log"
grep -q '^LATENCY PASS$' "$work/run.log"
