#!/usr/bin/env bash
# Top-level unit testbenches in Poppy, four-state
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top/poppy"
mkdir -p "$out"
cd "$out"

rtl="$root/rtl"
gate="$rtl/vpu_clock_gate.sv $root/tb/models/ICGx2_ASAP7_75t_R.v"
failures=0
count=0

run_test() {
  local name=$1
  shift
  count=$((count + 1))
  echo "poppy: $name"
  poppy sim --timescale 1ps/1ps --seed 1 --top "${name}_tb" "$root/tests/unit/${name}_tb.sv" "$@" \
    +vectors="$root/tests/cases/fadd_vectors.hex" > "$name.log" 2>&1
  local status=$?
  local counts
  counts=$(grep -E "^${name}_tb: [0-9]+ passed, [0-9]+ failed$" "$name.log" | tail -1)
  echo "  ${counts:-no result line} (exit $status)"
  if [ $status != 0 ] || [ -z "$counts" ] || ! echo "$counts" | grep -q " 0 failed$" || echo "$counts" | grep -q ": 0 passed"; then
    failures=$((failures + 1))
  fi
}

run_test vpu_fadd "$rtl/vpu_fadd.sv"
run_test vpu_phase_gen "$rtl/vpu_phase_gen.sv" "$rtl/vpu_sync.sv" $gate
run_test vpu_load_engine "$rtl/vpu_load_engine.sv" $gate
run_test vpu_ring_node "$rtl/vpu_ring_node.sv" "$rtl/vpu_ring_cdc.sv" "$rtl/vpu_core_regs.sv" "$rtl/vpu_reset_ctrl.sv" "$rtl/vpu_sync.sv" $gate
run_test vpu_issue "$rtl/vpu_issue.sv" $gate
run_test vpu_reduce "$rtl/vpu_reduce.sv" "$rtl/vpu_fadd.sv" $gate
run_test vpu_scratchpad "$rtl/vpu_scratchpad.sv" "$rtl/vpu_spad_ram.sv" "$rtl/fakeram7_64x256.sv" "$rtl/vpu_store_engine.sv" $gate
run_test vpu_scratchpad_scan "$rtl/vpu_scratchpad.sv" "$rtl/vpu_spad_ram.sv" "$rtl/fakeram7_64x256.sv" $gate
run_test vpu_ring_cdc "$rtl/vpu_ring_cdc.sv" "$rtl/vpu_reset_ctrl.sv" "$rtl/vpu_sync.sv"
run_test conure_vpu_smoke "$rtl"/*.sv "$root"/tb/models/*.v
run_test conure_vpu_order "$rtl"/*.sv "$root"/tb/models/*.v
run_test conure_vpu_memorder "$rtl"/*.sv "$root"/tb/models/*.v
run_test conure_vpu_seed "$rtl"/*.sv "$root"/tb/models/*.v

echo "top_units_poppy: $((count - failures)) passed, $failures failed"
[ "$failures" = 0 ]
