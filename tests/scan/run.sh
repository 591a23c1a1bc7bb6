#!/usr/bin/env bash
# Scan shift simulation of the netlists
set -u

if [ $# -lt 4 ]; then
  echo "usage: run.sh TOP_NETLIST PARTITION_NETLIST DEFINITIONS WORK_DIR [--bad]"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=$(realpath "$1")
partition_netlist=$(realpath "$2")
definitions=$(realpath "$3")
work=$4
bad=${5:-}
seed=${SEED:-1}
mkdir -p "$work"
work=$(realpath "$work")
cd "$root"

# List the Liberty files of both levels
liberty=$(echo 'foreach level {vpu_pair conure_vpu} {source flow/$level.cfg.tcl; source flow/libs.tcl; puts [join [liberty_files SS]]}' |
  tclsh | tr ' ' '\n' | grep -v '/views/' | sort -u)

echo "scan: cell models for $(basename "$top_netlist") and $(basename "$partition_netlist")"
python3 scripts/cell_models.py --out "$work/cells.v" --cells "$top_netlist,$partition_netlist" $liberty || exit 1

passed=0
failed=0

# Plan, simulate and check one level
run_level() {
  local level=$1 netlist=$2
  local dir=$work/$level
  mkdir -p "$dir"
  echo "scan: $level from $(basename "$netlist"), seed $seed"
  python3 tests/scan/scan_sim.py plan --level "$level" --definitions "$definitions" --work "$dir" --seed "$seed" || return 1
  {
    echo "$work/cells.v"
    echo "$root/rtl/fakeregfile_64x64.sv"
    if [ "$level" = conure_vpu ]; then
      echo "$root/rtl/fakeram7_64x256.sv"
      echo "$partition_netlist"
    fi
    echo "$netlist"
    echo "$root/tests/scan/${level}_scan_tb.sv"
  } > "$dir/files.f"
  local cycles
  cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$dir/plan.json")
  rm -f "$dir/samples.mem"
  (cd "$dir" && "$root/tools/simulate.sh" files.f "${level}_scan_tb" "$seed" +control=control.mem +data=data.mem \
    +samples=samples.mem +cycles="$cycles") > "$dir/sim.log" 2>&1
  local status=$?
  grep "^scan_tb:" "$dir/sim.log"
  if [ $status -ne 0 ] || [ ! -s "$dir/samples.mem" ]; then
    echo "scan: the simulation of $level failed (exit $status), see $dir/sim.log"
    tail -20 "$dir/sim.log"
    return 1
  fi
  local partition_option=()
  if [ "$level" = conure_vpu ]; then
    partition_option=(--partition "$partition_netlist")
  fi
  python3 tests/scan/scan_sim.py check --level "$level" --definitions "$definitions" --netlist "$netlist" \
    "${partition_option[@]}" --work "$dir" --liberty $liberty | tee "$dir/check.log"
  local counts
  counts=$(grep -E '^scan_sim: [0-9]+ passed, [0-9]+ failed$' "$dir/check.log" | tail -1)
  if [ -z "$counts" ]; then
    echo "scan: the check of $level ended without a result"
    return 1
  fi
  passed=$((passed + $(echo "$counts" | awk '{print $2}')))
  failed=$((failed + $(echo "$counts" | awk '{print $4}')))
}

# With --bad, run the partition alone with two chain flops swapped. The
# swap is chosen from the plan, where the planned capture shows it.
if [ "$bad" = --bad ]; then
  mkdir -p "$work/vpu_pair"
  python3 tests/scan/scan_sim.py plan --level vpu_pair --definitions "$definitions" --work "$work/vpu_pair" --seed "$seed" > /dev/null
  python3 tests/scan/scan_sim.py mutate --level vpu_pair --definitions "$definitions" --netlist "$partition_netlist" \
    --work "$work/vpu_pair" --out "$work/swapped/vpu_pair.v" || exit 1
  run_level vpu_pair "$work/swapped/vpu_pair.v" || failed=$((failed + 1))
else
  run_level vpu_pair "$partition_netlist" || failed=$((failed + 1))
  run_level conure_vpu "$top_netlist" || failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
