# Timing repair of the routed block

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
set build $::env(BUILD)
# One round reads SOURCE (database and extraction) and writes TARGET
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)

# Read the routed block with its extraction
read_db $build/$source.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]

# Read the parasitics again, because the port budgets timed the nets before the SDC set the port loads
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Judge the clock pins at sign-off's limit of 150 ps less a tenth, at the slow corner, where slews
# are worst
set clock_slew_limit 0.135

# Judge the registers on port paths against sign-off's limit of 500 ps from the mean clock arrival,
# less a tenth for the flow's slower Liberty, at the slow corner. Sign-off counts the first register
# of each scan chain, through its scan input, but case analysis holds scan enable and test mode in
# each mode, so these two are left out, and the resets, whose registers are the synchronizers.
set ::port_skew_limit 0.4
set ::port_skew_left_out {test_se test_mode rst_core_n ahb_hresetn}
set misses [report_misses $clock_slew_limit]

if {$misses} {

  # Free the rows and check them, which also builds the legalizer's grid
  # insert_buffer legalizes its buffer once estimates come from global routes, and without the grid
  # it stops with signal 8 in the legalizer.
  remove_fillers
  check_placement
  set state [layout_state]

  # Plan the clock buffers of the late port registers while extraction still times every net
  # They go in after the data repairs are routed: buffers added by odb within the repair's incremental
  # routing leave the parasitics inconsistent (EST-0104), and routing them there and starting again
  # loses routes that repair then needs (RSZ-0074).
  set port_clock_plan [plan_port_clock_buffers [late_port_registers $::port_skew_left_out \
    $::port_skew_limit] $::port_skew_limit 300]

  # Take the routes for estimates on changed nets
  # Extraction stays on every untouched net, and repair estimates only the nets that it changes.
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner $timing_corners {
    read_extracted_parasitics $build $corner $source
  }

  # Buffer the slow clock pins, the nets that extraction finds over their limits and the weak drivers of
  # long nets on failing paths
  # repair_design leaves the overloaded nets alone, because its own wire estimate finds them within
  # the limits, and repair_timing upsizes around a weak driver that has no stronger size.
  set clock_pins [slow_clock_pins $clock_slew_limit]
  set nets [lsort -unique [concat [overloaded_nets] [slow_path_nets 1.0]]]
  buffer_clock_pins $clock_pins [lindex $cts_buffers 0] eco
  buffer_drivers $nets sg13g2_buf_4 eco

  # Repair fanout
  repair_design
  report_misses $clock_slew_limit

  # Repair setup with a margin for the estimates on changed nets
  repair_timing -setup -setup_margin 0.05

  # Repair hold with the delay cell alone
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
  report_misses $clock_slew_limit

  # Legalize and route the changes
  legalize_changes $state
  report_changes $state
  route_changes [changed_nets $state] $build/reports/${target}_drc.rpt

  # Hang the late port registers on their clock buffers, and route those nets
  if {[llength $port_clock_plan]} {
    remove_fillers
    set state [layout_state]
    global_route -start_incremental
    insert_port_clock_buffers $port_clock_plan eco
    legalize_changes $state
    report_changes $state
    route_changes [changed_nets $state] $build/reports/${target}_clock_drc.rpt
  }

  # Repair the antennas of the new wires, in up to three rounds
  set antennas [check_antennas]
  for {set round 0} {$round < 3 && $antennas} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -ratio_margin 10
    detailed_placement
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
}
check_antennas -report_file $build/reports/${target}_antennas.txt
check_placement -verbose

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
set misses [report_misses $clock_slew_limit]
puts "eco: $misses misses left"
