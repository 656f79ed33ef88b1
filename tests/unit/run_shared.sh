#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/shared
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
mkdir -p "$out"

# LINT
rtl=(rtl/lkt_pkg.sv rtl/cdc_sync.sv rtl/reset_bypass.sv rtl/reset_sync.sv rtl/models/fakeram_256x64.sv rtl/sram_sp_256x64.sv
     rtl/ref_table.sv rtl/reg_bridge.sv rtl/reg_block.sv rtl/decision.sv rtl/report_fifo.sv)
for top in ref_table reg_bridge reg_block decision report_fifo; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "${rtl[@]}" > "$out/lint_$top.log" 2>&1 \
    || { cat "$out/lint_$top.log"; echo "lint of $top failed"; exit 1; }
done
verilator --lint-only -Wall -Wno-UNUSEDPARAM -GLANES=1 --top-module decision "${rtl[@]}" \
  > "$out/lint_decision_1.log" 2>&1 || { cat "$out/lint_decision_1.log"; echo "lint of decision with one lane failed"; exit 1; }

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" -o shared_tb --top-module shared_tb \
  "${rtl[@]}" tests/unit/shared_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "build failed"; exit 1; }

# RUNS
status=0
for seed in "${seeds[@]}"; do
  log="$out/seed_$seed.log"
  start=$(date +%s.%N)
  timeout 300 "$out/obj/shared_tb" "+seed=$seed" > "$log" 2>&1 || true
  took=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  printf 'seed %s: %s (%.1f s)\n' "$seed" "$verdict" "$took"
  if [ "$verdict" != "BENCH PASS" ]; then
    grep -m 20 -E 'ERROR|FAIL|Error' "$log" || tail -n 20 "$log"
    status=1
  fi
done
exit $status
