# Constraint, macro and supply checks

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
set mode $::env(MODE)
set report $build/reports/${stage}_${mode}.check.txt

read_db $build/$stage.odb
read_timing_views slow
read_sdc flow/$::env(BLOCK)/$mode.sdc

# Look for unconstrained endpoints, unclocked registers and loops
check_setup -verbose > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "constraints of $mode are incomplete, see $report"
}
puts "constraints: $mode is complete"

# Check the macros and the supply connections, leaving the grid to the legalized stages
check_macros
check_supplies 0
