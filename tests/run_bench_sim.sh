#!/usr/bin/env bash
# Top-level testbench in the four-state simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/four_state
runs=(workload fp int predication scratchpad core_reset ring_reset backpressure threads shift)
cd "$root"
mkdir -p "$out"

# List the sources from the project root, where the bench reads its cases
ls rtl/*.sv tb/models/*.v > "$out/files.f"
printf '%s\n' tb/vpu_tb_memory.sv tb/vpu_tb_ring.sv tb/conure_vpu_tb.sv >> "$out/files.f"

passed=0
failed=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s.%N)
  code=0
  tools/simulate.sh "$out/files.f" conure_vpu_tb 1 +test="$run" +period_ns=1.176 > "$log" 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^FIGURE ' "$log" | tail -n 1)
  if [[ $code -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    last="BENCH FAIL"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" || true
  printf "%-14s %-10s %5.2f s  %s\n" "$run" "$last" "$seconds" "$(grep -m1 '^SUMMARY' "$log" | sed 's/^SUMMARY test=[a-z_]* //')"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
