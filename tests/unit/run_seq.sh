#!/usr/bin/env bash
# Sequencer unit test

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out=${SEQ_OUT:-$root/build/seq}
mkdir -p "$out"

# The cell model of the clock gate is a latch by design
waivers="$out/icg_model.vlt"
printf '`verilator_config\nlint_off -rule LATCH -file "*ICGx2_ASAP7_75t_R.v"\n' > "$waivers"
gate=("$root/rtl/vpu_clock_gate.sv" "$root/tb/models/ICGx2_ASAP7_75t_R.v")

rtl=(
  "$root/rtl/vpu_issue.sv"
  "$root/rtl/vpu_sequencer.sv"
  "$root/rtl/vpu_seq_decode.sv"
  "$root/rtl/vpu_seq_scoreboard.sv"
  "$root/rtl/vpu_seq_masks.sv"
  "$root/rtl/vpu_seq_banks.sv"
)

echo "lint: vpu_sequencer"
verilator --lint-only -Wall --top-module vpu_sequencer "$waivers" "${gate[@]}" "${rtl[@]:1}"
echo "lint: vpu_issue"
verilator --lint-only -Wall --top-module vpu_issue "$waivers" "${gate[@]}" "$root/rtl/vpu_issue.sv"

echo "build: $out/obj"
verilator --binary --timing -j 4 --build-jobs 4 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH \
  --timescale 1ns/1ps --top-module vpu_seq_tb \
  -Mdir "$out/obj" -o vpu_seq_tb \
  "${gate[@]}" "${rtl[@]}" "$root/tests/unit/vpu_seq_tb.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }

echo "run: seed ${SEED:-1}"
"$out/obj/vpu_seq_tb" +verilator+seed+"${SEED:-1}" | tee "$out/run.log"

grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
