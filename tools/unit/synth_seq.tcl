# Sequencer unit synthesis

# Take the period in picoseconds as the only argument (1176 when left out)
set root [file normalize [file join [file dirname [info script]] .. ..]]

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
  }
  read_liberty [glob [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]]
}

set_dont_use {DFFHQx4*}
set_design_rules -same_polarity
set_thread_count 4

read_rtl -top vpu_sequencer [concat \
  [file join $root rtl vpu_sequencer.sv] \
  [file join $root rtl vpu_clock_gate.sv] \
  [lsort [glob [file join $root rtl vpu_seq_*.sv]]]]

set period 1176
if {[llength $argv] > 0} {
  set period [lindex $argv 0]
}
synthesize -period $period

set out [file join $root build seq synth_$period]
file mkdir $out
write_netlist [file join $out vpu_sequencer.v]

report_cell_usage
report_design_area
report_wns
report_checks -path_count 10 -format end
report_checks -path_count 3
report_estimate -path_count 4
