# Clock insertion delay of a routed engine
#
# Reads the database ODB at one CORNER (slow, fast or typ) with its nominal extraction SPEF, scaled as
# sign-off scales it, and the functional constraints SDC, and writes OUT: the mean clock arrival at the
# registers (sign-off's definition, gates and memories left out) and at the memory clock pins, the spread,
# the worst clock-pin slews, the tree's cells, and each gate's subtree. With REFERENCE, the report of
# another database at the same corner, it fails when either mean differs from that one by over LIMIT (0.05 ns).
# Usage: ODB=build/eco/hutt_engine/6_final.odb SPEF=build/eco/hutt_engine/6_final.spef CORNER=slow
#   SDC=flow/hutt_engine_lp/func.sdc OUT=report.txt openroad -no_init -exit scripts/clock_insertion.tcl
foreach name {ODB SPEF CORNER SDC OUT} {
  if {![info exists ::env($name)]} {
    error "clock_insertion: $name is not set"
  }
}
foreach name {ODB SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "clock_insertion: $::env($name) is missing"
  }
}
set corner $::env(CORNER)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.05}]
source flow/lib/kit.tcl
source flow/hutt_engine_lp/setup.tcl
source flow/lib/procs.tcl
set out [open $::env(OUT).new w]

# Write a line to the report and to the log
proc note {line} {
  puts $::out $line
  puts "clock_insertion: $line"
}

# Read the database, the corner's views and the scaled extraction
read_db $::env(ODB)
read_timing_views $corner
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set handle [open $::env(SPEF)]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "clock_insertion: $::env(SPEF) has no *C_UNIT 1 PF line"
}
set scaled [file rootname $::env(OUT)].spef
set handle [open $scaled w]
puts -nonewline $handle $text
close $handle
read_spef $scaled
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read the extraction again, because the port budgets timed the nets before the constraints set the port loads
read_spef $scaled
file delete $scaled
note "database $::env(ODB), corner $corner, extraction scaled by $scale"

# Take the register arrivals as sign-off does
lassign [::clock_arrival::measure clk_core] name pins means
if {![dict exists $means $corner]} {
  error "clock_insertion: the clock reaches no register at $corner"
}
set arrival {}
dict for {pin corners} $pins {
  dict set arrival [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
}
set values [dict values $arrival]
set register_mean [sta::time_sta_ui [dict get $means $corner]]
set first [tcl::mathfunc::min {*}$values]
set last [tcl::mathfunc::max {*}$values]
note [format "registers: %d, mean %.3f ns, from %.3f to %.3f ns, spread %.3f ns" [llength $values] $register_mean \
  $first $last [expr {$last - $first}]]

# Time the memory clock pins
set memory_times {}
foreach pin [get_pins -quiet {*/u_macro/A_CLK */u_macro/B_CLK}] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} {
    error "clock_insertion: the clock does not reach [get_full_name $pin]"
  }
  set time [sta::time_sta_ui [dict get $times clk_core $corner]]
  lappend memory_times $time
  note [format "memory pin: %s at %.3f ns" [get_full_name $pin] $time]
}
if {[llength $memory_times] != 6} {
  error "clock_insertion: [llength $memory_times] memory clock pins found, not 6"
}
set memory_mean [expr {[tcl::mathop::+ {*}$memory_times] / 6.0}]
note [format "memory pins: 6, mean %.3f ns" $memory_mean]

# Find the worst clock-pin slew of the registers, and of the gates
foreach {label pins} [list registers [sta::all_registers -clock_pins] gates [get_pins -quiet */u_cell/CLK]] {
  set worst_slew 0
  set worst_pin ""
  foreach pin $pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  note [format "clock pin slew of the %s: worst %.1f ps at %s" $label [expr {1000 * $worst_slew}] $worst_pin]
}

# Count the tree's cells, following the clock from its port through buffers and gates
# Each gate's subtree is the part of the tree behind its output, up to its registers.
proc walk_tree {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      dict incr ::tree_cells $master
      dict lappend ::tree_nets [list $::current_gate $depth] [$inst getName]
      walk_tree [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet] [expr {$depth + 1}]
    } elseif {$master eq $::clock_gate_cell} {
      set outer $::current_gate
      set ::current_gate [$inst getName]
      dict set ::gate_depth [$inst getName] $depth
      walk_tree [[$inst findITerm GCLK] getNet] 0
      set ::current_gate $outer
    } else {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict lappend ::gate_sinks $::current_gate [string map {\\ {}} $name]
      dict set ::sink_depth [string map {\\ {}} $name] $depth
    }
  }
}
set tree_cells {}
set tree_nets {}
set gate_sinks {}
set gate_depth {}
set sink_depth {}
set current_gate ""
walk_tree [[[ord::get_db_block] findBTerm clk_core] getNet] 0
set buffers 0
dict for {master count} $tree_cells {
  incr buffers $count
}
note "tree: $buffers buffers ([join [lmap {master count} $tree_cells {string cat "$count $master"}] {, }]), [dict size $gate_depth] clock gates"

# Report each gate's subtree
# A gate nested behind another gate's subtree, or a gate whose subtree also reaches registers of another
# group, is a fault of the tree's structure.
set nested 0
dict for {gate depth} $gate_depth {
  set sinks [expr {[dict exists $gate_sinks $gate] ? [dict get $gate_sinks $gate] : {}}]
  set times {}
  foreach sink $sinks {
    if {[dict exists $arrival $sink]} {
      lappend times [dict get $arrival $sink]
    }
  }
  set gate_buffers 0
  dict for {key names} $tree_nets {
    if {[lindex $key 0] eq $gate} {
      incr gate_buffers [llength $names]
    }
  }
  set clock_pin [sta::find_pin $gate/CLK]
  set gate_time [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] \
    clk_core $corner]]
  if {![llength $times]} {
    error "clock_insertion: gate $gate reaches no register"
  }
  note [format "gate: %s, %d buffers ahead, gate at %.3f ns, %d buffers behind, %d registers, mean %.3f ns, from %.3f to %.3f ns" \
    [string map {\\ {}} $gate] $depth $gate_time $gate_buffers [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set ungated {}
foreach sink [dict get $gate_sinks ""] {
  if {[dict exists $arrival $sink]} {
    lappend ungated [dict get $arrival $sink]
  }
}
note [format "ungated: %d registers, mean %.3f ns" [llength $ungated] [expr {[tcl::mathop::+ {*}$ungated] / max(1, [llength $ungated])}]]
set reached 0
dict for {gate sinks} $gate_sinks {
  foreach sink $sinks {
    if {[dict exists $arrival $sink]} {
      incr reached
    }
  }
}
if {$reached != [dict size $arrival]} {
  error "clock_insertion: the tree walk reached $reached of [dict size $arrival] registers"
}
close $out
file rename -force $::env(OUT).new $::env(OUT)

# Compare both means with a reference report of the same corner
if {[info exists ::env(REFERENCE)]} {
  set handle [open $::env(REFERENCE)]
  set reference [read $handle]
  close $handle
  if {![regexp -line "^database .*, corner (\\S+), " $reference -> reference_corner] || $reference_corner ne $corner} {
    error "clock_insertion: $::env(REFERENCE) is no report of the $corner corner"
  }
  if {![regexp -line {^registers: \d+, mean ([-0-9.]+) ns} $reference -> reference_registers]
      || ![regexp -line {^memory pins: 6, mean ([-0-9.]+) ns} $reference -> reference_memories]} {
    error "clock_insertion: $::env(REFERENCE) gives no register or memory mean"
  }
  set failed 0
  foreach {label value expected} [list registers $register_mean $reference_registers \
      "memory pins" $memory_mean $reference_memories] {
    set difference [expr {$value - $expected}]
    set verdict [expr {abs($difference) <= $limit + 5e-4 ? "within" : "over"}]
    puts [format "clock_insertion: %s mean %.3f ns against %.3f ns, difference %+.3f ns, %s %.3f ns" \
      $label $value $expected $difference $verdict $limit]
    if {$verdict eq "over"} {
      set failed 1
    }
  }
  if {$failed} {
    error "clock_insertion: the mean insertion delay differs from the reference's by more than $limit ns"
  }
}
