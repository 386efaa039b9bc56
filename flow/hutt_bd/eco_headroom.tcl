# Late change on the top, last routed stage: headroom on every driver's capacitance and every pin's slew
#
# Sign-off reads the late change's extraction on the kit's cell views and takes each input pin's
# capacitance at the high end of its range. Release 1.0.1's late change left _17808_/Y (sg13g2_nor2_2,
# a 990 um wire to one a221oi input) at 300.048 fF against its 300 fF limit there. The net and its wires
# are the frozen top's, which had left it at 299.485 fF; the late change's new wires beside it added
# 0.56 fF of coupling. No stage of the late change saw it: every one judged limits with
# report_check_types -violators, whose slack test treats any slack within 1e-15 of zero in SI units as
# met, that is any overshoot of a capacitance limit under 1 fF, and none kept a margin.
#
# This stage works on the restore's routed and extracted database, the wires that sign-off reads. It
# reads every pin's capacitance and slew against its limit at all three corners from the full list of
# report_check_types (no -violators), puts a buffer beside the driver of each signal net with a pin over
# the repair threshold, and sizes the cells of paths that still miss setup, each frozen one only as far as
# its place allows (the restore can leave such a miss: in the first build with the tie cells at their
# registers, top-eco-34's trial, it gave the frozen fanout949 its frozen sg13g2_buf_1 back on a 0.1 ns
# margin on 5_2_eco's extraction, and the path from u_scheduler/summary_valid to u_report/queue_memory[2]
# then read -0.046 ns on its own). It routes the changed nets anew, extracts, and fails unless every pin
# stays at or under the guard, clock nets included, and setup and hold are met.
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
source flow/$::env(BLOCK)/eco_keep.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)

# Repair above 97% of a limit; fail above 98% once repaired
set repair_ratio 0.97
set guard_ratio 0.98

# Return every pin's capacitance or slew against its limit at the worst loaded corner, as a list of
# {kind pin value limit ratio}, worst ratio first; kind is capacitance or slew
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

# Return the entries over a ratio
proc over_ratio {entries threshold} {
  return [lmap entry $entries {expr {[lindex $entry 4] > $threshold ? $entry : [continue]}}]
}

# Read the routed block with the restore's extraction at every corner
read_db $build/$source.odb
set block [ord::get_db_block]
read_timing_views {slow fast typ}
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

set entries [limit_ratios]
report_worst_ratios $entries start
set nets {}
foreach entry [over_ratio $entries $repair_ratio] {
  lassign $entry kind pin value limit ratio
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  set net [get_full_name [get_nets -of_objects $object]]
  puts [format "headroom: %s %s at %.3f%% of its limit, net %s" $pin $kind [expr {100 * $ratio}] $net]
  if {[[sta::sta_to_db_net [get_nets $net]] getSigType] eq "CLOCK"} {
    error "headroom: clock net $net is over [expr {100 * $repair_ratio}]% of a limit"
  }
  dict set nets $net 1
}
set nets [dict keys $nets]
puts "headroom: [llength $nets] nets over [expr {100 * $repair_ratio}]% of a limit"

set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {[llength $nets] || $setup_start < 0} {
  remove_fillers
  set state [layout_state]
  global_route -start_incremental
  if {[llength $nets]} {
    buffer_drivers $nets sg13g2_buf_4 eco_headroom
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_setup_keeping_frozen $state -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_pin_swap \
      -skip_gate_cloning
    report_worst_slack -max -digits 3
  }
  legalize_keeping_frozen $state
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

  # List the cells that this stage resized
  lassign $state state_nets state_insts
  set handle [open $build/reports/${target}_resized.txt w]
  dict for {name place} $state_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 0]} {
      puts $handle "$name [lindex $place 0] [[$inst getMaster] getName]"
    }
  }
  close $handle
}
global_connect
write_db $build/$target.odb

# Extract and judge the stage, after the database is written
# (no routing may follow extraction in a session, see eco_timing.tcl)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$target.spef
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $target
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $build/reports/$target.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/$target.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$target.drv.txt
set entries [limit_ratios]
report_worst_ratios $entries end
set handle [open $build/reports/${target}_ratios.txt w]
foreach entry [lrange $entries 0 49] {
  puts $handle [format "%-12s %-60s %10.6f %10.6f %8.3f%%" {*}[lrange $entry 0 3] [expr {100 * [lindex $entry 4]}]]
}
close $handle
set ::port_skew_limit 0.4
set ::port_skew_left_out {test_se test_mode rst_core_n ahb_hresetn}
set misses [report_misses 0.135]
puts "eco: $misses misses left"
set over [over_ratio $entries $guard_ratio]
if {[llength $over]} {
  error "headroom: [llength $over] pins over [expr {100 * $guard_ratio}]% of a limit, first [lindex $over 0]"
}
puts "headroom: every pin at or under [expr {100 * $guard_ratio}]% of its capacitance and slew limits"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0 || $hold < 0} {
  error [format "headroom: setup %.3f ns, hold %.3f ns on the stage's extraction" $setup $hold]
}
