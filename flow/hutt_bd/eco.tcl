# Top steps of the late change ahead of routing

# Time the top with placement estimates at the slow corner
# The new validator logic comes from synthesis at unit drive and stretches over long wires once placed,
# so it is sized and buffered here, while the global routes still follow every change. Frozen cells that
# repair sizes are listed with the stage's other changes for the frozen check.
read_timing_views {slow}
set ::clock_tree_built 1
read_sdc flow/hutt_bd/func.sdc
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Repair the new logic, legalize it, and repair setup again on the legal places
repair_design
repair_timing -setup -setup_margin 0.2
report_worst_slack -max -digits 3
legalize_changes $state
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
report_worst_slack -max -digits 3
legalize_changes $state
estimate_parasitics -placement
report_worst_slack -max -digits 3
