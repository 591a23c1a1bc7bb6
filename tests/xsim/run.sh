#!/usr/bin/env bash
# Four-state reset check of the netlists
set -u

if [ $# -lt 3 ]; then
  echo "usage: run.sh TOP_NETLIST PARTITION_NETLIST WORK_DIR [--bad]"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=$(realpath "$1")
partition_netlist=$(realpath "$2")
work=$3
bad=${4:-}
seed=${SEED:-1}
mkdir -p "$work"
work=$(realpath "$work")
cd "$root"

liberty=$(echo 'foreach level {vpu_pair conure_vpu} {source flow/$level.cfg.tcl; source flow/libs.tcl; puts [join [liberty_files SS]]}' |
  tclsh | tr ' ' '\n' | grep -v '/views/' | sort -u)

echo "xsim: cell models for $(basename "$top_netlist") and $(basename "$partition_netlist")"
python3 scripts/cell_models.py --out "$work/cells.v" --cells "$top_netlist,$partition_netlist" $liberty || exit 1

passed=0
failed=0

# Simulate one bench and add up its results
run_bench() {
  local level=$1
  shift
  local dir=$work/$level
  mkdir -p "$dir"
  printf '%s\n' "$work/cells.v" "$@" "$root/tests/xsim/${level}_xsim_tb.sv" > "$dir/files.f"
  echo "xsim: $level"
  (cd "$dir" && "$root/tools/simulate.sh" files.f "${level}_xsim_tb" "$seed") > "$dir/sim.log" 2>&1
  local status=$?
  grep "^xsim_tb:" "$dir/sim.log"
  local counts
  counts=$(grep -E '^xsim_tb: [0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$counts" ]; then
    echo "xsim: the simulation of $level ended without a result (exit $status), see $dir/sim.log"
    tail -20 "$dir/sim.log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$counts" | awk '{print $2}')))
  failed=$((failed + $(echo "$counts" | awk '{print $4}')))
}

# With --bad, run the partition alone with its st_valid register out of reset
if [ "$bad" = --bad ]; then
  python3 tests/xsim/hold_register.py --netlist "$partition_netlist" --module vpu_pair --port st_valid \
    --out "$work/held/vpu_pair.v" || exit 1
  run_bench vpu_pair "$root/rtl/fakeregfile_64x64.sv" "$work/held/vpu_pair.v"
else
  run_bench vpu_pair "$root/rtl/fakeregfile_64x64.sv" "$partition_netlist"
  run_bench conure_vpu "$root/rtl/fakeregfile_64x64.sv" "$root/rtl/fakeram7_64x256.sv" "$partition_netlist" "$top_netlist"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
