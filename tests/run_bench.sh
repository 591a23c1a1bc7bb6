#!/usr/bin/env bash
# Top-level testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/tb}
runs=(workload fp int predication scratchpad core_reset ring_reset backpressure threads shift)
cd "$root"
mkdir -p "$out/logs"

echo "== model self-test"
python3 model/test_model.py > "$out/logs/model.log" || { cat "$out/logs/model.log"; exit 1; }
tail -1 "$out/logs/model.log"

echo "== case files against the generator"
rm -rf "$out/cases"
python3 model/gen_cases.py --out "$out/cases" > /dev/null
for file in "$out"/cases/*.hex; do
  cmp -s "$file" "tests/cases/$(basename "$file")" || { echo "tests/cases/$(basename "$file") differs from the generator"; exit 1; }
done

echo "== build"
sources=(rtl/*.sv tb/models/*.v tb/vpu_tb_memory.sv tb/vpu_tb_ring.sv tb/conure_vpu_tb.sv)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module conure_vpu_tb \
  -Mdir "$out/obj" "${sources[@]}" > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  log=$out/logs/$run.log
  start=$(date +%s.%N)
  "$out/obj/Vconure_vpu_tb" +test="$run" +verilator+error+limit+1000 +period_ns=1.176 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines follow the verdict
  last=$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
  else
    last=$(grep -m1 "BENCH FAIL" "$log" || echo "$last")
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" || true
  printf "%-14s %-10s %5.2f s  %s\n" "$run" "$last" "$seconds" "$(grep -m1 '^SUMMARY' "$log" | sed 's/^SUMMARY test=[a-z_]* //')"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
