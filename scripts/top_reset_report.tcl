# Reset nets of a routed subsystem
#
# Reads the database ODB at one CORNER with its nominal extraction SPEF, scaled as sign-off scales it, the
# engine's timing view from ENGINE and the functional constraints SDC, and follows each reset net from its
# root through its buffers: the fabric reset from the ahb_hresetn pin, the core reset from the test-mode mux
# behind its synchronizer, and each engine's reset from the mux that drives its rst_core_n pin. It writes
# each pin's net, depth (buffers passed), slew and slack (recovery and removal at a register's reset, setup
# and hold at a data pin, none at an engine's pin) to OUT, and a line for each net. Depths, slews and slacks
# are judged at the reset pins (RESET_B and the engines' rst_core_n) only.
# With CHECK=1 it fails at slow when a pin lies at another depth than the rest of its net, a slew exceeds
# SLEW (0.5 ns) or a recovery slack is under RECOVERY (1.0 ns), and at fast when a removal slack is under
# REMOVAL (0.10 ns).
# Usage: ODB=build/bd2/hutt_bd2/6_final.odb SPEF=build/bd2/hutt_bd2/6_final.spef CORNER=slow
#   ENGINE=build/hutt_engine_lp OUT=report.txt CHECK=1 openroad -no_init -exit scripts/top_reset_report.tcl
foreach name {ODB SPEF CORNER ENGINE OUT} {
  if {![info exists ::env($name)]} {
    error "top_reset: $name is not set"
  }
}
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/hutt_bd2/func.sdc"}]
set engine_lib $::env(ENGINE)/hutt_engine_$corner.lib
foreach file [list $::env(ODB) $::env(SPEF) $sdc $engine_lib] {
  if {![file exists $file]} {
    error "top_reset: $file is missing"
  }
}
set slew_limit [expr {[info exists ::env(SLEW)] ? $::env(SLEW) : 0.5}]
set recovery_limit [expr {[info exists ::env(RECOVERY)] ? $::env(RECOVERY) : 1.0}]
set removal_limit [expr {[info exists ::env(REMOVAL)] ? $::env(REMOVAL) : 0.10}]
source flow/lib/kit.tcl
source flow/hutt_bd2/setup.tcl
source flow/lib/procs.tcl

# Read the database, the corner's views and the scaled extraction
read_db $::env(ODB)
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach name $srams {
  read_liberty -corner $corner [sram_lib $name $corner]
}
read_liberty -corner $corner $engine_lib
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set handle [open $::env(SPEF)]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "top_reset: $::env(SPEF) has no *C_UNIT 1 PF line"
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
set block [ord::get_db_block]

# Tell a buffer or delay cell of a reset tree
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Return the net at the root of a pin's reset net, walking back through buffers and delay cells
proc root_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Return the sinks of a reset net through its buffers and delay cells, as a list of {iterm depth cells}
proc tree_sinks {net {depth 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      dict incr ::tree_cells [[$inst getMaster] getName]
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } elseif {[[$inst getMaster] getName] ne $::diode_cell} {
      lappend sinks [list $iterm $depth]
    }
  }
  return $sinks
}

# Return the output net of the test-mode mux that a net reaches through buffers
proc bypass_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
    if {[is_tree_cell $inst]} {
      set found [bypass_net [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Find the roots: the fabric reset pin, the core reset's test-mode mux behind its synchronizer and the mux
# that drives each engine's reset pin
set roots [list fabric [[$block findBTerm ahb_hresetn] getNet]]
set core [$block findNet core_rst_n]
if {$core eq "NULL"} {
  set core [bypass_net [[[find_instance u_core_reset_sync/q_reg] findITerm Q] getNet]]
}
if {$core eq ""} {
  error "top_reset: no core reset net found"
}
lappend roots core $core
for {set index 0} {$index < 4} {incr index} {
  lappend roots engine_$index [root_net [[find_instance u_engine_$index] findITerm rst_core_n]]
}

# List every reset pin with its depth, slew and slack
set out [open $::env(OUT).new w]
puts $out "# database $::env(ODB), corner $corner, extraction scaled by $scale"
puts $out [format "# %-12s %-62s %5s %9s %10s %10s" net pin depth slew_ns late_ns early_ns]
set faults {}
set seen {}
foreach {label net} $roots {
  if {[dict exists $seen [$net getName]]} {
    puts "top_reset: $label shares the net [$net getName] with [dict get $seen [$net getName]]"
    continue
  }
  dict set seen [$net getName] $label
  set ::tree_cells {}
  set sinks [tree_sinks $net]
  if {![llength $sinks]} {
    error "top_reset: [$net getName] reaches no pin"
  }
  set depths {}
  set worst_slew {0 ""}
  set worst_late {1e9 ""}
  set worst_early {1e9 ""}
  foreach sink $sinks {
    lassign $sink iterm depth
    set raw "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set name [string map {\\ {}} $raw]
    set pin [sta::find_pin $raw]
    if {$pin eq "NULL" || $pin eq ""} {
      error "top_reset: $name is not in the timer"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    set timed [expr {[string is double -strict $late] && abs($late) < 1e6}]
    set reset_pin [expr {[[$iterm getMTerm] getName] in {RESET_B rst_core_n}}]
    if {$reset_pin} {
      dict incr depths $depth
    }
    if {$reset_pin && $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
    if {$timed && $reset_pin} {
      if {$late < [lindex $worst_late 0]} {
        set worst_late [list $late $name]
      }
      if {$early < [lindex $worst_early 0]} {
        set worst_early [list $early $name]
      }
    }
    if {$timed} {
      puts $out [format "%-14s %-64s %5d %9.3f %10.3f %10.3f" $label $name $depth $slew $late $early]
    } else {
      puts $out [format "%-14s %-64s %5d %9.3f %10s %10s" $label $name $depth $slew - -]
    }
  }
  set levels [lsort -integer [dict keys $depths]]
  set cells [join [lmap {master count} $::tree_cells {string cat "$count $master"}] {, }]
  puts [format "top_reset: %s from %s, %d pins, reset pins at depth %s, cells: %s" $label [$net getName] [llength $sinks] \
    [join [lmap level $levels {string cat "[dict get $depths $level] at $level"}] {, }] \
    [expr {$cells eq "" ? "none" : $cells}]]
  puts [format "top_reset: %s worst slew %.3f ns at %s" $label {*}$worst_slew]
  if {[lindex $worst_late 1] ne ""} {
    puts [format "top_reset: %s worst late slack %+.3f ns at %s" $label {*}$worst_late]
    puts [format "top_reset: %s worst early slack %+.3f ns at %s" $label {*}$worst_early]
  }

  # Judge the net
  if {[llength $levels] != 1} {
    lappend faults "$label has pins at [llength $levels] depths"
  }
  if {$corner eq "slow" && [lindex $worst_slew 0] > $slew_limit + 5e-4} {
    lappend faults [format "%s slew %.3f ns over %.2f ns" $label [lindex $worst_slew 0] $slew_limit]
  }
  if {$corner eq "slow" && [lindex $worst_late 1] ne "" && [lindex $worst_late 0] < $recovery_limit - 5e-4} {
    lappend faults [format "%s recovery or setup %+.3f ns under %.2f ns" $label [lindex $worst_late 0] $recovery_limit]
  }
  if {$corner eq "fast" && [lindex $worst_early 1] ne "" && [lindex $worst_early 0] < $removal_limit - 5e-4} {
    lappend faults [format "%s removal or hold %+.3f ns under %.2f ns" $label [lindex $worst_early 0] $removal_limit]
  }
}
close $out
file rename -force $::env(OUT).new $::env(OUT)
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  if {[llength $faults]} {
    error "top_reset: FAIL, [join $faults {; }]"
  }
  puts "top_reset: PASS"
} elseif {[llength $faults]} {
  puts "top_reset: would fail: [join $faults {; }]"
}
