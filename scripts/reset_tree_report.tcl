# Reset tree of a routed engine
#
# Reads the database ODB at one CORNER with its nominal extraction SPEF, scaled as sign-off scales it, and
# the functional constraints (SDC, the revision's by default), follows the internal reset from the bypass
# mux behind the release register through its buffers, and writes each reset pin's depth (buffers passed),
# slew, recovery and removal slack to OUT. With CHECK=1 it fails when the pins lie at more than one depth
# or a recovery or removal slack is negative.
# Usage: ODB=build/hutt_engine_lp/6_final.odb SPEF=build/hutt_engine_lp/6_final.spef CORNER=slow OUT=report.txt
#   CHECK=1 openroad -no_init -exit scripts/reset_tree_report.tcl
foreach name {ODB SPEF CORNER OUT} {
  if {![info exists ::env($name)]} {
    error "reset_tree: $name is not set"
  }
}
foreach name {ODB SPEF} {
  if {![file exists $::env($name)]} {
    error "reset_tree: $::env($name) is missing"
  }
}
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/hutt_engine_lp/func.sdc"}]
source flow/lib/kit.tcl
source flow/hutt_engine_lp/setup.tcl
source flow/lib/procs.tcl
source flow/hutt_engine_lp/reset_procs.tcl

# Read the database, the corner's views and the scaled extraction
read_db $::env(ODB)
read_timing_views $corner
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set handle [open $::env(SPEF)]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "reset_tree: $::env(SPEF) has no *C_UNIT 1 PF line"
}
set scaled [file rootname $::env(OUT)].spef
set handle [open $scaled w]
puts -nonewline $handle $text
close $handle
read_spef $scaled
set ::clock_tree_built 1
read_sdc $sdc

# Read the extraction again, because the port budgets timed the nets before the constraints set the port loads
read_spef $scaled
file delete $scaled
sta::worst_slack_cmd max

# List every reset pin with its depth, slew and slack
set net [reset_root_net]
set sinks [reset_tree_sinks $net]
if {![llength $sinks]} {
  error "reset_tree: [$net getName] reaches no reset pin"
}
set out [open $::env(OUT).new w]
puts $out [format "# %-70s %5s %9s %12s %12s" pin depth slew_ns recovery_ns removal_ns]
set depths {}
set rows {}
foreach sink $sinks {
  lassign $sink iterm depth

  # Leave out the antenna diodes, which the router's repair hangs on the tree's nets
  if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
    continue
  }
  set raw "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set name [string map {\\ {}} $raw]
  set pin [sta::find_pin $raw]
  if {$pin eq "NULL" || $pin eq ""} {
    error "reset_tree: $name is not in the timer"
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set recovery [get_property $pin slack_max]
  set removal [get_property $pin slack_min]
  if {![string is double -strict $recovery] || ![string is double -strict $removal] || abs($recovery) > 1e6
      || abs($removal) > 1e6} {
    error "reset_tree: $name has no recovery or removal check"
  }
  dict incr depths $depth
  lappend rows [list $name $depth $slew $recovery $removal]
  puts $out [format "%-72s %5d %9.3f %12.3f %12.3f" $name $depth $slew $recovery $removal]
}
close $out
file rename -force $::env(OUT).new $::env(OUT)

# Sum up
set slews [lmap row $rows {lindex $row 2}]
set recoveries [lmap row $rows {lindex $row 3}]
set removals [lmap row $rows {lindex $row 4}]
set worst_slew [lindex [lsort -real -decreasing -index 2 $rows] 0]
set worst_recovery [lindex [lsort -real -index 3 $rows] 0]
set worst_removal [lindex [lsort -real -index 4 $rows] 0]
set levels [lsort -integer [dict keys $depths]]
puts [format "reset: %s at %s, %d pins of %s, depth %d to %d (%s)" $::env(ODB) $corner [llength $rows] [$net getName] \
  [lindex $levels 0] [lindex $levels end] [join [lmap level $levels {string cat "[dict get $depths $level] at $level"}] {, }]]
puts [format "reset: worst slew %.3f ns at %s" [lindex $worst_slew 2] [lindex $worst_slew 0]]
puts [format "reset: worst recovery %+.3f ns at %s" [lindex $worst_recovery 3] [lindex $worst_recovery 0]]
puts [format "reset: worst removal %+.3f ns at %s" [lindex $worst_removal 4] [lindex $worst_removal 0]]

# Judge the tree
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  set faults {}
  if {[llength $levels] != 1} {
    lappend faults "pins at [llength $levels] depths"
  }
  if {[lindex $worst_recovery 3] < 0} {
    lappend faults "negative recovery slack"
  }
  if {[lindex $worst_removal 4] < 0} {
    lappend faults "negative removal slack"
  }
  if {[llength $faults]} {
    error "reset_tree: FAIL, [join $faults {, }]"
  }
  puts "reset: PASS, every pin at depth [lindex $levels 0] with recovery and removal met"
}
