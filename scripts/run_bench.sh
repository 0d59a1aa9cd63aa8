#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh : build the top-level testbench and run every case
# ---------------------------------------------------------------------------
#
# Usage: scripts/run_bench.sh [--frag-ids N] [NAME ...]   (from any folder)
# With no names, the runs are the bench plusargs of design.json. DESIGN_JSON
# names another design file, for a stand-in of the top, BENCH_BUILD
# another build folder, and BENCH_EXTRA more bench files (space-separated).

set -euo pipefail

ROOT="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$ROOT"

FRAG_IDS=""
if [ "${1:-}" = "--frag-ids" ]; then
  FRAG_IDS=${2:-}
  shift 2 || true
  [[ "$FRAG_IDS" =~ ^[2-4]$ ]] || { echo "run_bench: --frag-ids takes 2, 3 or 4"; exit 2; }
fi

BUILD=${BENCH_BUILD:-build/bench${FRAG_IDS:+_frag$FRAG_IDS}}
[[ "$BUILD" = /* ]] || BUILD=$ROOT/$BUILD
THREADS=2
RUN_SECONDS=120
PERIOD_NS=8.333

command -v verilator > /dev/null || { echo "run_bench: verilator is not on PATH"; exit 2; }
DESIGN_JSON=${DESIGN_JSON:-design.json}
test -f "$DESIGN_JSON" || { echo "run_bench: $DESIGN_JSON not found"; exit 2; }
export DESIGN_JSON
test -n "${PDK_ROOT:-}" || { echo "run_bench: PDK_ROOT is not set"; exit 2; }

# Sources from design.json, kit SRAM models and the own clock-gate model
mapfile -t RTL < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["DESIGN_JSON"]))["files"]))')
mapfile -t BENCH < <(python3 -c '
import json, os
bench = json.load(open(os.environ["DESIGN_JSON"])).get("bench") or {}
files = bench.get("files") or ["tb/bench_pkg.sv", "tb/stream_source.sv", "tb/modulator_model.sv",
                               "tb/apb_master.sv", "tb/gse_receiver.sv", "tb/port_monitor.sv",
                               "tb/rohc_gse_tb.sv"]
print("\n".join(name if name.startswith("tb/") or "/" in name else "tb/" + name for name in files))')
# shellcheck disable=SC2206
BENCH+=(${BENCH_EXTRA:-})

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS=(
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/sim/sg13g2_slgcp_1.v
)
for file in "${RTL[@]}" "${BENCH[@]}" "${MODELS[@]}"; do
  test -f "$file" || { echo "run_bench: $file not found"; exit 2; }
done

# Fragment IDs other than the package's
# FRAG_IDS is a localparam of the package, which neither -G nor a define can
# reach. The build takes a copy of the package with the value changed, and the
# runs read copies of their cases whose config.hex expects that many IDs.
CASES_ROOT=$ROOT
if [ -n "$FRAG_IDS" ]; then
  mkdir -p "$BUILD"
  package=rtl/rohc_gse_pkg.sv
  pattern='localparam int FRAG_IDS = [0-9]+;'
  [ "$(grep -cE "$pattern" "$package")" -eq 1 ] || { echo "run_bench: no single FRAG_IDS line in $package"; exit 2; }
  sed -E "s/$pattern/localparam int FRAG_IDS = $FRAG_IDS;/" "$package" > "$BUILD/rohc_gse_pkg.sv"
  for index in "${!RTL[@]}"; do
    if [ "${RTL[$index]}" = "$package" ]; then
      RTL[$index]="$BUILD/rohc_gse_pkg.sv"
    fi
  done

  [ $# -gt 0 ] || { echo "run_bench: name the runs for --frag-ids"; exit 2; }
  CASES_ROOT=$BUILD/root
  rm -rf "$CASES_ROOT"
  for name in "$@"; do
    source_dir=tests/cases/$name
    test -f "$source_dir/config.hex" || { echo "run_bench: $source_dir/config.hex not found"; exit 2; }
    mkdir -p "$CASES_ROOT/$source_dir"
    for file in "$source_dir"/*; do
      ln -s "$ROOT/$file" "$CASES_ROOT/$file"
    done
    rm "$CASES_ROOT/$source_dir/config.hex"
    awk -v ids="$FRAG_IDS" 'NR == 6 { printf "%08X\n", ids; next } { print }' "$source_dir/config.hex" \
      > "$CASES_ROOT/$source_dir/config.hex"
  done
fi

# Runs: +test=NAME entries of design.json, or the names given
RUNS=()
if [ $# -gt 0 ]; then
  for name in "$@"; do RUNS+=("+test=$name"); done
else
  mapfile -t RUNS < <(python3 -c '
import json, os
bench = json.load(open(os.environ["DESIGN_JSON"])).get("bench") or {}
print("\n".join(bench.get("plusargs") or []))')
fi
[ ${#RUNS[@]} -gt 0 ] || { echo "run_bench: no runs listed"; exit 2; }

# Build
mkdir -p "$BUILD"
verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module rohc_gse_tb --Mdir "$BUILD/obj" -o bench \
  -Irtl "${RTL[@]}" "${MODELS[@]}" "${BENCH[@]}" > "$BUILD/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$BUILD/build.log"; echo "run_bench: build failed, see $BUILD/build.log"; exit 1; }

# Runs, one log each
failures=0
total_start=$(date +%s.%N)
printf '%-28s %-8s %8s  %s\n' "run" "result" "seconds" "detail"
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s#[^A-Za-z0-9_.,=+-]#_#g')
  log="$BUILD/run.$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  (cd "$CASES_ROOT" && \
    timeout "$RUN_SECONDS" "$BUILD/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$PERIOD_NS") \
    > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1 || true)
  detail=$(grep -m 1 -o 'BENCH FAIL.*' "$log" || grep -m 1 -E '%(Error|Fatal)' "$log" || true)
  figure=$(grep -m 1 '^FIGURE' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -z "$detail" ]; then
    printf '%-28s %-8s %8.1f  %s\n' "$name" "pass" "$seconds" "$figure"
  else
    [ "$status" -eq 124 ] && detail="no verdict after $RUN_SECONDS s"
    [ -z "$detail" ] && detail="last line: $verdict (exit $status)"
    printf '%-28s %-8s %8.1f  %s\n' "$name" "FAIL" "$seconds" "${detail:0:160}"
    failures=$((failures + 1))
  fi
done
printf 'all runs: %.1f s, %d of %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures" "${#RUNS[@]}"
[ "$failures" -eq 0 ]
