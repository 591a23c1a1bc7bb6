#!/usr/bin/env bash
# Lane FMA unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/fma/sim}
vectors=$root/tests/cases/fma_vectors.hex
mkdir -p "$out"
sources=(
  "$root/tests/unit/vpu_pair.vlt"
  "$root/tb/models/ICGx2_ASAP7_75t_R.v"
  "$root/rtl/vpu_clock_gate.sv"
  "$root/rtl/vpu_fma_core.sv"
  "$root/rtl/vpu_fma.sv"
)

echo "== reference model self-check"
python3 "$root/tests/unit/fma_ref.py" --check 20000

echo "== vectors against the reference"
python3 "$root/tests/unit/fma_ref.py" --out "$out/fma_vectors.hex"
cmp "$out/fma_vectors.hex" "$vectors"

echo "== RTL lint"
verilator --lint-only -Wall --top-module vpu_fma "${sources[@]}"

echo "== build"
verilator --binary --timing -j 4 -Wall --timescale 1ns/1ps --top-module vpu_fma_tb -Mdir "$out/obj" \
  "${sources[@]}" "$root/tests/unit/vpu_fma_tb.sv" > "$out/build.log"

echo "== run"
"$out/obj/Vvpu_fma_tb" +vectors="$vectors" +verilator+error+limit+100
