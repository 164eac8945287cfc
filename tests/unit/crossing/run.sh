#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl="${RTL_DIR:-$root/rtl}"
work="${WORK_DIR:-$root/build/crossing/unit}"
bench="$root/tests/unit/crossing"
tests="threshold inject install"

mkdir -p "$work"

verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module crossing_tb -Mdir "$work/obj" -o crossing_tb \
  "$bench/crossing_paths.sv" "$bench/sync_cell_model.sv" "$bench/crossing_skew.sv" \
  "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/ahb_regs.sv" "$rtl/cmd_crossing.sv" "$rtl/sa_table.sv" \
  "$rtl/ingress.sv" "$rtl/ram_keys.sv" "$rtl/ram_hash.sv" "$rtl/ram_sci.sv" "$rtl/ram_pn.sv" \
  "$rtl/macros/fakeram7_64x256.sv" "$rtl/macros/fakeram7_128x64.sv" "$rtl/macros/fakeregfile_128x64.sv" \
  "$bench/crossing_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# one process a test, three at once
for test in $tests; do
  rm -f "$work/$test.log"
  timeout 300 "$work/obj/crossing_tb" +test="$test" +seed=1 ${BENCH_ARGS:-} > "$work/$test.log" 2>&1 &
done
wait

failed=0
for test in $tests; do
  log="$work/$test.log"
  if grep -q "^BENCH PASS$" "$log" && ! grep -q -E "BENCH FAIL|ERROR|%Error" "$log"; then
    echo "pass  $(grep -m 1 "commands with" "$log")"
  else
    echo "FAIL  $test ($log)"
    grep -E "commands with|ERROR|FAIL|%Error" "$log" | head -n 8 || tail -n 3 "$log"
    failed=1
  fi
done
exit $failed
