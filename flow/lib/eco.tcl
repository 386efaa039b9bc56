# Repair of the routed block

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Return each instance's master, place and connections, to find what a repair touched
proc netlist_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set connections [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend connections [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] $connections
  }
  return $state
}

# Read the routed block with its extracted parasitics at both corners
# Placement estimates come first, so that repair estimates the nets it changes from placement rather
# than from the stored guides, which crashes it on a routed block.
read_db $build/5_2_route.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_extracted_parasitics $build slow 5_2_route
read_extracted_parasitics $build fast 5_2_route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair timing on the extracted wires by sizing and pin swaps alone, where it misses
# A buffer that the repair inserts gets a net whose wire it can't see yet, so a weak buffer on a long
# net looks good here and costs 0.7 ns once routed. The fill is taken out first, so that larger
# cells find room next to their old places.
set before [netlist_state]
remove_fillers
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_timing -setup -setup_margin 0.1 -skip_buffering
  set plain_buffers {}
  foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
    if {[get_name $cell] ne $hold_buffer} {
      lappend plain_buffers $cell
    }
  }
  set_dont_use $plain_buffers
  repair_timing -hold -hold_margin 0.02
  unset_dont_use $plain_buffers
  set_dont_use $dont_use_cells
}

# Legalize, and take the wires off every net of a touched instance
# Global routing starts its incremental mode only now, because the repair would take its parasitics
# from the stored guides, which stop short on some nets (RSZ-0074). Each touched pin is connected
# again, so that global routing sees its net as changed.
global_route -start_incremental
detailed_placement
set after [netlist_state]
set touched {}
dict for {name connections} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $connections} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
filler_placement $fill_cells
global_connect
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt
detailed_route -verbose 1 -output_drc $build/reports/5_3_eco_drc.rpt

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
