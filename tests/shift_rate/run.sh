#!/usr/bin/env bash
# Clock rate of each partition in the shift workload's window
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${SHIFT_RATE_OUT:-build/shift_rate}
mkdir -p "$out"

# Build the bench with the probe bound into the top
echo "== build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module conure_vpu_tb -Mdir "$out/obj" \
  rtl/*.sv tb/models/*.v tb/vpu_tb_memory.sv tb/vpu_tb_ring.sv tb/conure_vpu_tb.sv tests/shift_rate/probe.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Run the shift test and check the bench's verdict
echo "== run +test=shift"
"$out/obj/Vconure_vpu_tb" +test=shift +period_ns=1.176 > "$out/shift.log" 2>&1 || true
grep -q "^BENCH PASS" "$out/shift.log" || { tail -20 "$out/shift.log"; echo "shift_rate: FAIL the bench did not pass"; exit 1; }
grep "^shift_rate:" "$out/shift.log"

# Check that every partition saw the rotation at the shift rate
line=$(grep "^shift_rate: window" "$out/shift.log") || { echo "shift_rate: FAIL no count"; exit 1; }
core=$(sed -n 's/.*clk \([0-9]*\),.*/\1/p' <<< "$line")
for pair in 0 1 2 3; do
  edges=$(sed -n "s/.*u_pair$pair \([0-9]*\),.*/\1/p" <<< "$line")
  if [[ -z $edges || $edges -ge $core || $edges -lt $((core / 5)) ]]; then
    echo "shift_rate: FAIL u_pair$pair took $edges edges against $core of clk"
    exit 1
  fi
done
echo "shift_rate: pass, each partition clocked between one in five and every clk edge of the window"
