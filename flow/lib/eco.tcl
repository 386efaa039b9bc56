# Repair of the routed block

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the routed block
# Timing is not repaired here: with extracted parasitics read, repair stops with EST-0104 or
# RSZ-0074 or crashes in the global router on a routed block, so misses go back to global routing.
read_db $build/5_2_route.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Repair the antennas that the final wires show, and route the diodes, in up to three rounds
set violations [check_antennas]
puts "eco: $violations nets with antenna violations before repair"
for {set round 0} {$round < 3 && $violations} {incr round} {
  remove_fillers
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $build/reports/5_3_eco_drc.rpt
  set violations [check_antennas]
}
check_antennas -report_file $build/reports/5_3_eco_antennas.txt
check_placement -verbose

write_db $build/5_3_eco.odb
