# Top steps of the late change ahead of routing

# Time the top with placement estimates at both corners
# The new validator logic comes from synthesis at unit drive and stretches over long wires once placed,
# so it is sized and buffered here, while the global routes still follow every change. Frozen cells that
# repair sizes are listed with the stage's other changes for the frozen check. The start hook has read the
# views and the SDC already.
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/eco_keep.tcl

# Mark the frozen cells, which every legalization from here on keeps in place
keep_mark_frozen $state
# Placement estimates of the new nets' wire load read 1.23 times low against the slow extraction of
# top-eco-26 (median 1.21, 90th percentile 1.45, over 278 new nets with estimates above 2 fF), which
# includes sign-off's 1.12 at slow, and the routed top then missed by 0.5 ns on paths that placement
# estimates put near zero; the stage's setup and design-rule repairs take the wire values 1.25 times higher
set_wire_rc -signal -resistance [expr {2.1e-3 * 1.25}] -capacitance [expr {1.7e-4 * 1.25}]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair the new logic, and strip the buffer chains that repair strings
# In top-eco-8 a second repair after legalization strung 29 single buffers in series on the fold of the
# second power chain, which then lost 5.6 ns once the chain was legalized and routed.
repair_design
repair_timing -setup -setup_margin 0.2
report_worst_slack -max -digits 3
if {[remove_buffer_chains 4]} {
  repair_design
  repair_timing -setup -setup_margin 0.2 -skip_buffering
  remove_buffer_chains 4
  report_worst_slack -max -digits 3
}
# Removing a chain hands its loads to the chain's driver: in top-eco-27's trial four nets were left with
# 10 to 17 loads against the fanout limit of 8, which the sizing stages cannot mend
repair_design
report_check_types -max_fanout -max_capacitance -max_slew -violators

# Legalize, and repair setup again on the legal places by sizing alone, so that nothing new needs room
# A frozen cell that has no room for the size that repair gives it is held at the size that fits.
legalize_keeping_frozen $state
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_setup_keeping_frozen $state -setup_margin 0.1 -skip_buffering -skip_gate_cloning
legalize_keeping_frozen $state
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Repair hold with the delay cell alone, then legalize the delay cells
# Hold is repaired on the plain wire values: the raised ones lengthen the short paths too, and hold
# repaired on them missed by 0.016 ns on the extraction in top-eco-27's trial
source flow/lib/parasitics.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 3
set plain_buffers {}
foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
  if {[get_name $cell] ne $hold_buffer} {
    lappend plain_buffers $cell
  }
}
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $plain_buffers
set_dont_use $dont_use_cells
legalize_keeping_frozen $state
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/5_1_change_placed.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/5_1_change_placed.hold.txt
