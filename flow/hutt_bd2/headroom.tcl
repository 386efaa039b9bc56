# Headroom and timing of the routed second base

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
source flow/hutt_bd2/port_targets.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)

# Repair above 93% of a limit, and fail above 95% once repaired
set repair_ratio 0.93
set guard_ratio 0.95

# Repair setup and hold with margins over the plan's +0.10 and +0.05 ns, which the extraction after the
# stage's own routes must keep
set headroom_setup_margin 0.15
set headroom_hold_margin 0.07

# Judge the clock pins at sign-off's 150 ps less a tenth at the slow corner, and the port registers at
# 500 ps less a tenth from the mean arrival, as the released timing repair does
set clock_slew_limit 0.135
set ::port_skew_limit 0.4
set ::port_skew_left_out {test_se test_mode rst_core_n}

# Return every pin's capacitance and slew against its limit at the loaded corners, worst ratio first, as
# {kind pin value limit ratio}
# The full list of report_check_types is read, since its -violators takes an overshoot under 1e-15 in SI
# units, any capacitance overshoot under 1 fF, as met.
proc limit_ratios {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 100000000 -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  set kind ""
  set entries {}
  set counts {slew 0 capacitance 0}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Pin* $line] || [string match ---* $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set kind slew
      continue
    }
    if {$line eq "max capacitance"} {
      set kind capacitance
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)$} $line \
        -> pin limit value slack]} {
      error "headroom: unread line of the limit report: $line"
    }
    if {$limit <= 0} {
      error "headroom: $pin has a $kind limit of $limit"
    }
    dict incr counts $kind
    lappend entries [list $kind $pin $value $limit [expr {$value / $limit}]]
  }
  dict for {name count} $counts {
    if {$count == 0} {
      error "headroom: the limit report lists no $name"
    }
  }
  return [lsort -real -decreasing -index 4 $entries]
}

# Print the worst ratio of each kind
proc report_worst_ratios {entries label} {
  foreach kind {capacitance slew} {
    foreach entry $entries {
      if {[lindex $entry 0] eq $kind} {
        lassign $entry kind pin value limit ratio
        puts [format "headroom: %s: worst %s %.3f%% at %s (%.6f of %.6f)" $label $kind [expr {100 * $ratio}] \
          $pin $value $limit]
        break
      }
    }
  }
}

# Return the signal nets of the entries over a ratio, and fail on a clock net among them
proc nets_over {entries threshold} {
  set nets {}
  foreach entry $entries {
    lassign $entry kind pin value limit ratio
    if {$ratio <= $threshold} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    set net [get_full_name [get_nets -of_objects $object]]
    puts [format "headroom: %s %s at %.3f%% of its limit, net %s" $pin $kind [expr {100 * $ratio}] $net]
    if {[[sta::sta_to_db_net [get_nets $net]] getSigType] eq "CLOCK"} {
      error "headroom: clock net $net is over [expr {100 * $threshold}]% of a limit"
    }
    dict set nets $net 1
  }
  return [dict keys $nets]
}

# Return the nets whose driver slews over a limit in ns on a path with less setup slack than a margin
proc short_path_nets {limit margin} {
  set nets {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew > $limit} {
        puts [format "headroom: %s slews %.3f ns on a path under the margin" [get_full_name $pin] $slew]
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# Read the routed block with its extraction at every corner
read_db $build/$source.odb
read_timing_views {slow fast typ}
set ::clock_tree_built 1
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]

# Read the extraction again, because the port budgets timed the nets before the constraints set the port loads
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
report_clock_arrival $macro_clock_pins
set misses [report_misses $clock_slew_limit]
set entries [limit_ratios]
report_worst_ratios $entries start
set nets [nets_over $entries $repair_ratio]
puts "headroom: [llength $nets] nets over [expr {100 * $repair_ratio}]% of a limit"

# Repair timing too where the setup or hold slack is short of the plan's margins
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "headroom: worst setup %+.3f ns, worst hold %+.3f ns" $setup_slack $hold_slack]
set short [expr {$setup_slack < 0.10 || $hold_slack < 0.05}]

# Aim the ports at release 1.2's subsystem's slacks, within 0.03 ns, while repairing
# The timing views are compared with that subsystem's arc by arc, and repair at the constraints' own budgets
# leaves paths that meet them with far less slack than the released layout had.
set port_reference [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : ""}]
set port_tolerance 0.03

set state [layout_state]
if {$misses || [llength $nets] || $short || $port_reference ne ""} {

  # Free the rows and take the routes for estimates on changed nets
  # Extraction stays on every untouched net, and repair estimates only the nets that it changes.
  remove_fillers
  check_placement
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner $timing_corners {
    read_extracted_parasitics $build $corner $source
  }

  # Buffer the drivers of the nets near a limit and of long nets on paths under the setup margin
  # In bd2-route-3 a gate that slewed 1.28 ns into 0.098 pF held the worst path at +0.095 ns through two rounds,
  # since repair buffered its load and the new wires gave the gain back.
  set nets [lsort -unique [concat $nets [overloaded_nets] [short_path_nets 1.0 $headroom_setup_margin]]]
  if {[llength $nets]} {
    buffer_drivers $nets sg13g2_buf_4 headroom
  }

  # Repair setup with a margin for the estimates on changed nets, then hold with the delay cell alone
  if {$port_reference ne ""} {
    set port_budgets [tighten_port_budgets $port_reference max $headroom_setup_margin $port_tolerance]
  }
  repair_timing -setup -setup_margin $headroom_setup_margin -skip_pin_swap
  if {$port_reference ne ""} {
    report_port_misses $port_budgets
    restore_port_budgets $port_budgets
  }
  set plain_buffers {}
  foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
    if {[get_name $cell] ne $hold_buffer} {
      lappend plain_buffers $cell
    }
  }
  set_dont_use $plain_buffers
  if {$port_reference ne ""} {
    set port_budgets [tighten_port_budgets $port_reference min $headroom_hold_margin $port_tolerance]
  }
  repair_timing -hold -hold_margin $headroom_hold_margin -setup_margin $headroom_setup_margin
  if {$port_reference ne ""} {
    report_port_misses $port_budgets
    restore_port_budgets $port_budgets
  }
  unset_dont_use $plain_buffers
  set_dont_use $dont_use_cells
  report_misses $clock_slew_limit

  # Legalize and route the changes
  legalize_changes $state
  report_changes $state
  route_changes [changed_nets $state] $build/reports/${target}_drc.rpt
}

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
global_connect
write_db $build/$target.odb

# Extract and judge the stage, after the database is written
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
set entries [limit_ratios]
report_worst_ratios $entries end
set handle [open $build/reports/${target}_ratios.txt w]
foreach entry [lrange $entries 0 49] {
  puts $handle [format "%-12s %-60s %10.6f %10.6f %8.3f%%" {*}[lrange $entry 0 3] [expr {100 * [lindex $entry 4]}]]
}
close $handle
set misses [report_misses $clock_slew_limit]
puts "eco: $misses misses left"
set over [lmap entry $entries {expr {[lindex $entry 4] > $guard_ratio ? $entry : [continue]}}]
set faults {}
if {[llength $over]} {
  lappend faults "[llength $over] pins over [expr {100 * $guard_ratio}]% of a limit, first [lindex $over 0]"
} else {
  puts "headroom: every pin at or under [expr {100 * $guard_ratio}]% of its capacitance and slew limits"
}
if {$misses} {
  lappend faults "$misses timing, limit or clock misses left on the stage's extraction"
}

# Fail in the last round only, since each round routes its own changes and the next one repairs what their
# extraction shows
if {[llength $faults] && [info exists ::env(LAST_ROUND)] && $::env(LAST_ROUND)} {
  error "headroom: [join $faults {; }]"
}
foreach fault $faults {
  puts "headroom: left to the next round: $fault"
}
