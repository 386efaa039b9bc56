# Top steps of the late change ahead of routing

# Time the top with placement estimates at the slow corner
# The new validator logic comes from synthesis at unit drive and stretches over long wires once placed,
# so it is sized and buffered here, while the global routes still follow every change.
read_timing_views {slow}
set ::clock_tree_built 1
read_sdc flow/hutt_bd/func.sdc
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Hold every frozen cell, so that repair sizes and buffers only the new logic
lassign $state frozen_nets frozen_insts
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [llength $held] frozen cells held"

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $build/reports/5_1_placed.setup.txt

# Repair setup on the new logic by sizing
# Buffering stops with RSZ-3006 where it would go ahead of a held load, so only sizes change.
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max -digits 3
foreach inst $held {
  $inst setDoNotTouch 0
}

# Place the repair's cells
legalize_changes $state
