#!/usr/bin/env bash
# Power-up reset test of the top in Verilator
# Usage: run.sh [CYCLES]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${POWERUP_OUT:-$root/build/powerup}
cycles=${1:-8}
test_case=threads
seeds=(1 2 3 4)
cd "$root"
mkdir -p "$out"

echo "== build"
sources=(rtl/*.sv tb/models/*.v tb/vpu_tb_memory.sv tb/vpu_tb_ring.sv tb/conure_vpu_tb.sv
         tests/powerup/conure_vpu_powerup_tb.sv)
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal \
    --top-module conure_vpu_powerup_tb -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run the bench's case from one start, with rst_n low for the given number of clk edges
simulate() {
  local name=$1 reset_cycles=$2 start=$3 seed=$4
  local randomize=2
  if [ "$start" = clean ]; then
    randomize=0
  fi
  "$out/obj/Vconure_vpu_powerup_tb" +test=$test_case +seed=1 +period_ns=1.176 +reset_cycles="$reset_cycles" \
    +start="$start" +trace="$out/$name.trace" +verilator+rand+reset+$randomize +verilator+seed+"$seed" \
    +verilator+error+limit+1000 > "$out/$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name.log"
}

# Tell whether a run's outputs match the clean reset's, cycle for cycle from the release
same_as_clean() {
  cmp -s "$out/$2.trace" "$out/$1.trace"
}

show_difference() {
  grep -m 2 "BENCH ERROR" "$out/$1.log" | sed 's/^/    /'
  diff "$out/$2.trace" "$out/$1.trace" | head -4 | cut -c1-150 | sed 's/^/    /'
}

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1  $2"
}

# Judge every start against a clean start with the same sequence
echo "== rst_n low for $cycles clk edges, scan_en and test_mode low, case $test_case"
reference=clean_$cycles
if simulate "$reference" "$cycles" clean 1; then
  record pass "clean start: bench passes, $(grep -c . "$out/$reference.trace") trace lines"
else
  record FAIL "clean start: the bench fails, see $out/$reference.log"
fi
for start in random scan worst; do
  for seed in "${seeds[@]}"; do
    name=${start}_${seed}_$cycles
    bench=pass
    simulate "$name" "$cycles" "$start" "$seed" || bench=fails
    if same_as_clean "$name" "$reference" && [ $bench = pass ]; then
      record pass "$start start, seed $seed: same outputs as the clean start"
    else
      record FAIL "$start start, seed $seed: outputs differ from the clean start, the bench $bench ($out/$name.log)"
      show_difference "$name" "$reference"
    fi
  done
done

# A reset one edge shorter must show the worst start, or the sequence is not the shortest
shorter=$((cycles - 1))
if [ "$shorter" -gt 0 ]; then
  echo "== rst_n low for $shorter clk edges, worst start"
  simulate "clean_$shorter" "$shorter" clean 1
  if simulate "worst_1_$shorter" "$shorter" worst 1 && same_as_clean "worst_1_$shorter" "clean_$shorter"; then
    record FAIL "worst start after $shorter edges behaves as the clean start, so $cycles is not the shortest reset"
  else
    record pass "worst start after $shorter edges differs from the clean start, as a reset that is too short must"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
