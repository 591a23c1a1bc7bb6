# Lane FMA unit synthesis

set root [file normalize [file join [file dirname [info script]] .. ..]]

# A stage budget in ps raises the setup uncertainty to 1176 ps less the budget,
# so each stage must fit clock-to-output, logic and setup into the budget.
set stage_ps [lindex $argv 0]
set gated [expr {[lindex $argv 1] eq "gated"}]

set run synth
if {$stage_ps ne ""} {
  set run synth_$stage_ps
}
if {$gated} {
  append run _gated
}
set out [file join $root build fma $run]
file mkdir $out
puts "fma_synth: writing to $out"

# Slow corner libraries, RVT and LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells that the platform keeps out of synthesis
if {$gated} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
  set_clock_gating -cells ICGx2_ASAP7_75t_R
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}

# Design
set_design_rules -same_polarity
read_rtl -top vpu_fma $root/rtl/vpu_fma.sv $root/rtl/vpu_fma_core.sv $root/rtl/vpu_clock_gate.sv
read_sdc $root/tests/unit/vpu_fma.sdc
if {$stage_ps ne ""} {
  set_clock_uncertainty -setup [expr {1176 - $stage_ps}] [get_clocks clk]
}

set_thread_count 4
synthesize -effort high -stages $out/stages

# Reports
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 2 > $out/estimate.txt

puts "fma_synth: worst path of each stage"
report_checks -from [get_ports in_*] -to [get_cells *e1_*] -format end
report_checks -from [get_cells *e1_*] -to [get_cells *e2_*] -format end
report_checks -from [get_cells *e2_*] -to [get_cells *e3_*] -format end
report_checks -from [get_cells *e3_*] -to [get_cells out_result*] -format end

report_checks -from [get_ports in_*] -to [get_cells *e1_*] > $out/stage_e1.txt
report_checks -from [get_cells *e1_*] -to [get_cells *e2_*] > $out/stage_e2.txt
report_checks -from [get_cells *e2_*] -to [get_cells *e3_*] > $out/stage_e3.txt
report_checks -from [get_cells *e3_*] -to [get_cells out_result*] > $out/stage_e4.txt
report_checks -path_count 20 -format end > $out/endpoints.txt

write_netlist $out/vpu_fma.v
puts "fma_synth: done"
