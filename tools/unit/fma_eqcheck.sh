#!/usr/bin/env bash
# Lane FMA netlist equivalence
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
run=${1:-synth}

# Run in the real folder, because eqcheck refuses paths through the build link
work=$(realpath "$root/build/fma/$run")
if [[ ! -f $work/vpu_fma.v || ! -d $work/stages ]]; then
  echo "fma_eqcheck: no netlist and stages in $work; run tools/unit/fma_synth.tcl first" >&2
  exit 1
fi
mkdir -p "$work/eq"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# The clock gates are cells of the sequential library on both sides
echo "fma_eqcheck: writing the reference"
gatesyn ref --top vpu_fma --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" -o "$work/eq/ref.v" \
  "$root/rtl/vpu_fma.sv" "$root/rtl/vpu_fma_core.sv" "$root/rtl/vpu_clock_gate.sv"
cp "$work/vpu_fma.v" "$work/eq/net.v"

libs="'$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib', '$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib'"
for vt in RVT LVT; do
  libs+=", '$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz'"
  for kind in SIMPLE AO OA; do
    libs+=", '$lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz'"
  done
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['eq/ref.v', 'eq/ref.v.boxes']
  - ['eq/net.v', 'eq/ref.v.boxes']
verilog_design1_top: 'vpu_fma'
verilog_design2_top: 'vpu_fma'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['stages']
budget_wall_s: 900
threads: 4
EOF

# Inferred clock gates stand for the enables of the RTL
if [[ $run == *_gated ]]; then
  echo "clock_gates: as_enables" >> "$work/job.yaml"
fi

echo "fma_eqcheck: proving $run/vpu_fma.v against the RTL"
cd "$work"
eqcheck --config job.yaml 2>&1 | tee eq.log | grep -E "Verdict|error|Error"
status=${PIPESTATUS[0]}
echo "fma_eqcheck: exit $status"
exit "$status"
