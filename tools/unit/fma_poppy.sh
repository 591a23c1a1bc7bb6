#!/usr/bin/env bash
# Lane FMA unit test in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fma/poppy
mkdir -p "$out"
cd "$out"

sources=("$root/rtl/vpu_fma.sv" "$root/rtl/vpu_fma_core.sv" "$root/rtl/vpu_clock_gate.sv"
         "$root/tb/models/ICGx2_ASAP7_75t_R.v" "$root/tests/unit/vpu_fma_tb.sv")
vectors=$root/tests/cases/fma_vectors.hex

# Registers start as x in four states, then at drawn values in two
echo "fma_poppy: four states"
poppy sim "${sources[@]}" --top vpu_fma_tb --timescale 1ns/1ps --seed 1 --threads 4 +vectors="$vectors"

for seed in 5 77; do
  echo "fma_poppy: two states, registers drawn with seed $seed"
  poppy sim "${sources[@]}" --top vpu_fma_tb --timescale 1ns/1ps --seed "$seed" --threads 4 \
    --two-state=random:"$seed" --two-state-module vpu_fma +vectors="$vectors"
done
