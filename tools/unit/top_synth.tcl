# Unit synthesis of the top with the lane pairs as black boxes
# gatesyn tools/unit/top_synth.tcl [period in ps | constraints.sdc] [by_module]

set timing [expr {[llength $argv] > 0 ? [lindex $argv 0] : 1176}]
set by_module [expr {[lindex $argv 1] eq "by_module"}]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [file join $root build top synth_[file rootname [file tail $timing]][expr {$by_module ? "_by_module" : ""}]]
file mkdir $out

set_thread_count 4

# Slow corner, RVT and LVT, the scratchpad macro last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
set_dont_use {DFFHQx4*}

# Sources, without the simulation models of the memories
set sources {}
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ni {fakeram7_64x256.sv fakeregfile_64x64.sv}} {
    lappend sources $file
  }
}
set_design_rules -same_polarity
if {$by_module} {
  set_keep_hierarchy -all -across
}
read_rtl -top conure_vpu -blackbox vpu_pair {*}$sources
link_design conure_vpu

# One period for every clock, or the clocks and port delays of an SDC
if {[string match *.sdc $timing]} {
  read_sdc -read_dir /opt/signoff $timing
  synthesize
} else {
  synthesize -period $timing
}

write_netlist $out/conure_vpu.v
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -from [get_ports res_ready] > $out/res_ready.txt
report_results > $out/results.txt
report_estimate -path_count 40 > $out/estimate.txt
puts "top_synth: reports in $out"
