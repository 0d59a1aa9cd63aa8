#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# build.sh : testbench under the padding trace top
# ---------------------------------------------------------------------------
set -euo pipefail
ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
JSON="${DESIGN_JSON:-$ROOT/design.json}"
OUT="$ROOT/build/padding"
mkdir -p "$OUT"
cd "$ROOT"
mapfile -t RTL < <(python3 -c "import json; print(\"\\n\".join(json.load(open(\"$JSON\"))[\"files\"]))")
mapfile -t BENCH < <(python3 -c "import json; print(\"\\n\".join(json.load(open(\"$JSON\"))[\"bench\"][\"files\"]))")
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS=("$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tb/sim/sg13g2_slgcp_1.v)
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module spec_probe --Mdir "$OUT/obj" -o probe \
  -Irtl "${RTL[@]}" "${MODELS[@]}" "${BENCH[@]}" scripts/padding/probe.sv > "$OUT/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$OUT/build.log"; exit 1; }
echo "built $OUT/obj/probe"
