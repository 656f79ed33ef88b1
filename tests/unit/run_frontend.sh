#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/frontend
mkdir -p "$out"

sources=(
  rtl/lkt_pkg.sv
  rtl/cdc_sync.sv
  rtl/reset_bypass.sv
  rtl/reset_sync.sv
  rtl/models/fakeram_256x64.sv
  rtl/sram_sp_256x64.sv
  rtl/sample_fifo.sv
  rtl/frame_sched.sv
  rtl/input_buffer.sv
  tests/unit/frontend_tb.sv
)

# A run passes only when its last verdict line is BENCH PASS and nothing reported an error.
verdict() {
  if grep -q '^ERROR' "$1"; then
    echo "BENCH FAIL"
  else
    grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -n 1
  fi
}

# BUILD
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module frontend_tb -Mdir "$out/obj" -o frontend_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
tests=(continuous gaps underrun lost smp_reset core_reset enable overflow)
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$out/$test.log"
  timeout 600 "$out/obj/frontend_tb" "+test=$test" > "$log" 2>&1 || true
  if [ "$(verdict "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $test: $(grep -m 1 'worst' "$log" | sed 's/^test [a-z_]*: //')"
  else
    failed=$((failed + 1))
    echo "FAIL $test (see $log)"
    grep -m 5 '^ERROR' "$log" || tail -n 5 "$log"
  fi
done

# ERROR INJECTION
# The continuous run with one expected sample corrupted must fail.
log="$out/inject.log"
timeout 600 "$out/obj/frontend_tb" +test=continuous +inject > "$log" 2>&1 || true
if [ "$(verdict "$log")" = "BENCH FAIL" ] && grep -q 'expected' "$log"; then
  passed=$((passed + 1))
  echo "PASS inject: $(grep -m 1 '^ERROR' "$log")"
else
  failed=$((failed + 1))
  echo "FAIL inject: a corrupted expectation went unnoticed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
