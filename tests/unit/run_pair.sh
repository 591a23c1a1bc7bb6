#!/usr/bin/env bash
# Lane-pair unit test in Verilator

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/pair/unit}
mkdir -p "$out"
cd "$root"

sources=(
  rtl/vpu_clock_gate.sv
  rtl/fakeregfile_64x64.sv
  rtl/vpu_rf_ram.sv
  rtl/vpu_operand_mux.sv
  rtl/vpu_alu.sv
  rtl/vpu_seed.sv
  rtl/vpu_dot8.sv
  rtl/vpu_fma_core.sv
  rtl/vpu_fma.sv
  rtl/vpu_lane.sv
  rtl/vpu_pair_ctrl.sv
  rtl/vpu_pair.sv
)
models=(tb/models/*.v)
seed=${SEED:-1}
total_passed=0
total_failed=0

for macs in 2 1; do
  echo "== lint vpu_pair, INT8_MACS=$macs"
  verilator --lint-only -Wall -GINT8_MACS=$macs --top-module vpu_pair \
    tests/unit/vpu_pair.vlt "${models[@]}" "${sources[@]}"

  echo "== build testbench, INT8_MACS=$macs"
  rm -rf "$out/macs$macs"
  verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    -GINT8_MACS=$macs --top-module vpu_pair_tb \
    --Mdir "$out/macs$macs" -o vpu_pair_tb \
    tests/unit/vpu_pair.vlt "${models[@]}" "${sources[@]}" tests/unit/vpu_pair_tb.sv \
    > "$out/macs$macs.build.log" 2>&1 || { cat "$out/macs$macs.build.log"; exit 1; }

  echo "== run testbench, INT8_MACS=$macs, seed $seed"
  "$out/macs$macs/vpu_pair_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed | tee "$out/macs$macs.log"

  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/macs$macs.log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "INT8_MACS=$macs: the testbench ended without a result"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + $(echo "$line" | awk '{print $1}')))
  total_failed=$((total_failed + $(echo "$line" | awk '{print $3}')))
done

echo "${total_passed} passed, ${total_failed} failed"
[ "$total_failed" -eq 0 ]
