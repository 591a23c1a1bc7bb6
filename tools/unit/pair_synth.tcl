# Unit synthesis of the lane-pair partition
# gatesyn tools/unit/pair_synth.tcl [INT8_MACS] [by_module]

set macs [expr {[llength $argv] > 0 ? [lindex $argv 0] : 2}]
set by_module [expr {[lindex $argv 1] eq "by_module"}]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [file join $root build pair synth_macs$macs[expr {$by_module ? "_by_module" : ""}]]
file mkdir $out
puts "pair_synth: INT8_MACS=$macs, writing to $out"

set_thread_count 4

# Slow corner, RVT and LVT, the register-file macro last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
set_dont_use {DFFHQx4*}

# Sources, without the simulation model of the macro
set sources {}
foreach name {vpu_clock_gate vpu_rf_ram vpu_operand_mux vpu_alu vpu_seed vpu_dot8
              vpu_fma_core vpu_fma vpu_lane vpu_pair_ctrl vpu_pair} {
  lappend sources $root/rtl/$name.sv
}
set_design_rules -same_polarity
if {$by_module} {
  set_keep_hierarchy -all
}
read_rtl -top vpu_pair -parameter INT8_MACS=$macs {*}$sources
link_design vpu_pair
read_sdc -read_dir /opt/signoff $root/constraints/vpu_pair_func.sdc

puts "pair_synth: synthesizing"
synthesize

# Reports
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_design_area > $out/area.txt
report_checks -path_count 5 > $out/paths.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_estimate -path_count 3 > $out/estimate.txt

# Worst path into each group of the partition's own registers and macros
set groups {
  operands {*operand_a* *operand_b* *operand_c*}
  unit_result *unit_result*
  dot8 *u_dot8.*
  write_back *write_back*
  ports {st_data* red_data* cmp_bits*}
  control u_ctrl.*
  rf_write u_rf_*
}
puts "pair_synth: worst endpoints"
report_checks -path_count 10 -format end
foreach {name pattern} $groups {
  puts "pair_synth: worst path into $name"
  report_checks -to [get_cells $pattern] -format end
  report_checks -to [get_cells $pattern] > $out/path_$name.txt
}
report_checks -from [get_cells u_rf_*] > $out/path_rf_read.txt

write_netlist $out/vpu_pair.v
puts "pair_synth: done"
