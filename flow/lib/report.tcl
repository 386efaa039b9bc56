# Timing report of one mode at one corner

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $build/reports/${stage}_${mode}_$corner

read_db $build/$stage.odb
read_timing_views $corner

# Propagate the clocks once the tree is built, and take routed parasitics from extraction
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
if {$stage eq "6_final"} {
  read_extracted_parasitics $build $corner
}
read_sdc flow/$::env(BLOCK)/$mode.sdc
if {$stage ne "6_final"} {
  source flow/lib/parasitics.tcl
  estimate_parasitics -placement
}

# Check the constraints
check_setup -verbose > $report.check.txt

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.txt
if {[info exists ::clock_tree_built]} {
  report_clock_arrival {*/u_macro/A_CLK */u_macro/B_CLK u_engine_*/clk_core}
}

# Summarize the slack
set handle [open $report.summary.txt w]
foreach {label value} [list \
  setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
  hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
  set line [format "%-10s %8.3f ns" $label [sta::time_sta_ui $value]]
  puts $handle $line
  puts "$mode $corner $line"
}
close $handle
