# Top timing on the frozen block, ahead of the late change's edits

# Measure each clock leaf's arrival at the slow corner on the frozen extraction, in a session of its own
# The top's registers are clocked over a spread of about 1 ns, because a few branches that cross a memory
# row arrive late (the top's clock spread record). In top-eco-8, new registers that the nearest leaf with
# room took from such a branch were clocked up to 1.2 ns after the registers that they feed, and their
# paths failed setup by up to 4 ns and hold by 0.34 ns.
set leaves $build/reports/5_1_leaf_arrival.txt
exec env LEAVES=$leaves openroad -no_init -exit flow/hutt_bd/eco_leaves.tcl >@ stdout 2>@ stderr
set handle [open $leaves]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line net arrival
  dict set ::eco_leaf_arrival $net $arrival
}
close $handle
puts "eco: [dict size $::eco_leaf_arrival] clock leaf arrivals read"
set ::eco_leaf_band 0.1

# Read the views at both corners and the functional constraints, for this stage's repairs
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc flow/hutt_bd/func.sdc
# Free scan enable and test mode, as the frozen flow's repairs do, so that repair buffers the scan
# enable nets that the new registers join: in top-eco-9 one net took 30 of them and slewed 4.9 ns
unset_case_analysis [get_ports {test_se test_mode}]
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
