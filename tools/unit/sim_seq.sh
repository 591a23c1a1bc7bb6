#!/usr/bin/env bash
# Sequencer unit test in Poppy

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/seq/poppy"
mkdir -p "$out"
cd "$out"

sources=(
  "$root/rtl/vpu_clock_gate.sv"
  "$root/tb/models/ICGx2_ASAP7_75t_R.v"
  "$root/rtl/vpu_issue.sv"
  "$root/rtl/vpu_sequencer.sv"
  "$root/rtl/vpu_seq_decode.sv"
  "$root/rtl/vpu_seq_scoreboard.sv"
  "$root/rtl/vpu_seq_masks.sv"
  "$root/rtl/vpu_seq_banks.sv"
  "$root/tests/unit/vpu_seq_tb.sv"
)

# Run once from X, then from random register contents in each module
echo "run: four-state"
poppy sim --timescale 1ns/1ps --top vpu_seq_tb --threads 4 "${sources[@]}" > run.log 2>&1
tail -1 run.log
grep -Eq '^[0-9]+ passed, 0 failed$' run.log

for module in vpu_sequencer vpu_issue; do
  echo "run: random start in $module"
  poppy sim --timescale 1ns/1ps --top vpu_seq_tb --threads 4 \
    --two-state=random:"${SEED:-1}" --two-state-module "$module" "${sources[@]}" > "run_$module.log" 2>&1
  tail -1 "run_$module.log"
  grep -Eq '^[0-9]+ passed, 0 failed$' "run_$module.log"
done
