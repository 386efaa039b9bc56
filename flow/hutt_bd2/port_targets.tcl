# Port targets from release 1.2's subsystem

# Return the ports that carry a budget of the constraints, clocks, resets and test controls left out
proc budgeted_ports {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_fabric rst_core_n ahb_hresetn test_se test_mode}} {
      continue
    }
    lappend ports $port
  }
  if {[llength $ports] < 500} {
    error "port_targets: only [llength $ports] budgeted ports found"
  }
  return $ports
}

# Return a port's worst setup and hold slack over the loaded corners, or nothing for a port that no path uses
proc port_slacks {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      lappend slacks [get_property [lindex $paths 0] slack]
    }
  }
  if {[llength $slacks] == 1} {
    error "port_targets: [get_full_name $port] is timed on one side only"
  }
  return $slacks
}

# Return the constraint arguments of the clock that times a port
proc port_clock {port} {
  set name [get_full_name $port]
  if {[string match ahb_* $name] || $name in {{scan_in[34]} {scan_in[35]} {scan_out[34]} {scan_out[35]}}} {
    return $::fabric
  }
  return $::core
}

# Set a port's budget at one side
proc set_port_delay {port side value} {
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}[port_clock $port] -$side $value $port
  } else {
    set_output_delay {*}[port_clock $port] -$side $value $port
  }
}

# Tighten each port's budget at one side, max or min, so that repair holds its slack within a tolerance of the
# reference's
# A port's own budget is found from its slack with that budget and with a budget of zero. The tightened budget asks
# for the slack of the reference less the tolerance, plus the repair's margin. Return the budgets for
# restore_port_budgets.
proc tighten_port_budgets {reference side margin tolerance} {
  set handle [open $reference]
  set targets {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "port_targets: unread line of $reference: $line"
    }
    dict set targets {*}$line
  }
  close $handle
  set index [expr {$side eq "max" ? 0 : 1}]

  # Measure each timed port's slack in functional mode with its budget, then with none
  set_case_analysis 0 [get_ports {test_se test_mode}]
  set ports {}
  set slacks {}
  foreach port [budgeted_ports] {
    set name [get_full_name $port]
    if {![dict exists $targets $name]} {
      error "port_targets: $name has no reference slack"
    }
    set measured [port_slacks $port]
    if {[lindex [dict get $targets $name] 0] eq "untimed" || ![llength $measured]} {
      if {[llength $measured] || [lindex [dict get $targets $name] 0] ne "untimed"} {
        error "port_targets: $name is timed in one layout only"
      }
      continue
    }
    lappend ports $port
    dict set slacks $port [lindex $measured $index]
  }
  foreach port $ports {
    set_port_delay $port $side 0.0
  }
  set budgets {}
  set tightened 0
  foreach port $ports {
    set slack [dict get $slacks $port]
    set free [lindex [port_slacks $port] $index]
    set budget [expr {$side eq "max" ? $free - $slack : $slack - $free}]
    dict set budgets $port [list $side $budget]

    # Ask for the reference's slack where that is more than the budget asks
    set extra [expr {[lindex [dict get $targets [get_full_name $port]] $index] - $margin - $tolerance}]
    if {$extra > 0} {
      set_port_delay $port $side [expr {$side eq "max" ? $budget + $extra : $budget - $extra}]
      incr tightened
    } else {
      set_port_delay $port $side $budget
    }
  }
  unset_case_analysis [get_ports {test_se test_mode}]
  puts "port_targets: $tightened of [llength $ports] $side budgets tightened to the reference's slack less $tolerance ns"
  return $budgets
}

# Put the constraints' own budgets back
proc restore_port_budgets {budgets} {
  dict for {port values} $budgets {
    set_port_delay $port {*}$values
  }
  puts "port_targets: budgets of [dict size $budgets] ports restored"
}

# Count the ports that repair left short of their tightened budgets
proc report_port_misses {budgets} {
  set_case_analysis 0 [get_ports {test_se test_mode}]
  set short 0
  set side ""
  dict for {port values} $budgets {
    set side [lindex $values 0]
    set slack [lindex [port_slacks $port] [expr {$side eq "max" ? 0 : 1}]]
    incr short [expr {$slack < 0}]
  }
  unset_case_analysis [get_ports {test_se test_mode}]
  puts "port_targets: after repair, $short ports short of their tightened $side budgets"
}
