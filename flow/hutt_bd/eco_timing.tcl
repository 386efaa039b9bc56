# Timing ECO of the top's late change on the routed top: sizing and pin swaps on the extraction

# The frozen timing ECO (lib/eco_timing.tcl) estimates the nets that it changes on global routes. On the
# late change's routed top the global router's routes of some untouched nets miss pins that their wires
# reach, and repair stops with RSZ-0074 (top-eco-9, top-eco-12 to -14). Sizing needs no new route: here repair
# sizes cells, swaps their commutative inputs and may clone gates, but inserts no buffer, on the extraction
# of every net, and the stage then legalizes the changed cells, with every other cell locked, and routes
# their nets again. The global router's incremental mode is open only so that it follows the changes. In top-eco-9 this took setup from -0.620 to -0.369 ns on the
# extraction of the unsized top.
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)

# Read the routed block with its extraction
read_db $build/$source.odb
set block [ord::get_db_block]
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Size the failing paths' cells up and swap their commutative inputs
remove_fillers
check_placement
set state [layout_state]
global_route -start_incremental
# Buffer removal crashed in repair (signal 11, top-eco-21). Pin swaps and gate cloning stay on: on the
# extraction of top-eco-25, sizing with pin swaps took setup from -0.806 to -0.238 ns and TNS from -19.5 to
# -0.5 ns.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize the resized cells and route their nets again
legalize_changes $state
report_changes $state
route_changes [changed_nets $state] $build/reports/${target}_drc.rpt

# Repair the antennas of the new wires, in up to three rounds
set antennas [check_antennas]
for {set round 0} {$round < 3 && $antennas} {incr round} {
  remove_fillers
  repair_antennas $diode_cell -ratio_margin 10
  legalize_changes $state
  filler_placement $fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $build/reports/${target}_drc.rpt
  if {[drt::detailed_route_num_drvs]} {
    error "detailed routing left [drt::detailed_route_num_drvs] violations after antenna repair"
  }
  set antennas [check_antennas]
}
if {$antennas} {
  error "$antennas nets keep antenna violations"
}
check_antennas -report_file $build/reports/${target}_antennas.txt
check_placement -verbose
report_changes $state

# List the cells that this stage resized, for the frozen check's exceptions
# scripts/eco_frozen_except.py keeps those of the frozen top.
lassign $state state_nets state_insts
set handle [open $build/reports/${target}_resized.txt w]
dict for {name place} $state_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 0]} {
    puts $handle $name
  }
}
close $handle

write_db $build/$target.odb

# Extract the repaired block and judge it, after the database is written
# Extraction reorders the wires, and the detailed router reads some reordered wires back as diagonal
# segments and stops with DRT-1010, so no routing may follow extraction in a session.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$target.spef
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $target
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $build/reports/$target.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/$target.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$target.drv.txt
set ::port_skew_limit 0.4
set ::port_skew_left_out {test_se test_mode rst_core_n ahb_hresetn}
set misses [report_misses 0.135]
puts "eco: $misses misses left"
