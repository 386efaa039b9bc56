# Engine pin budgets in all four placements

# Read the settings from the environment
set level $::env(LEVEL)
set odb $::env(ODB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/hutt_engine/hutt_engine_$corner.lib"}]
set top_budget 4.5
set engine_budget 2.75
set uncertainty 0.25
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set skipped {clk_core test_se test_mode}
set_thread_count 2

source flow/lib/kit.tcl
set inputs [list $odb $cell_lib($corner)]
if {$level eq "top"} {
  lappend inputs $engine_lib
}
if {$spef ne ""} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "budgets: missing input $path"
    exit 1
  }
}

# Read the level at one corner
puts "budgets: reading $odb at the $corner corner"
read_db $odb
read_liberty $cell_lib($corner)
read_liberty [sram_lib RM_IHPSG13_1P_256x48_c2_bm_bist $corner]
read_liberty [sram_lib RM_IHPSG13_2P_256x32_c2_bm_bist $corner]
if {$level eq "top"} {
  read_liberty $engine_lib
}
if {$spef ne ""} {
  read_spef $spef
}

# Read the functional constraints of the level
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set design [expr {$level eq "top" ? "hutt_bd" : "hutt_engine"}]
read_sdc flow/$design/func.sdc
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
if {$spef eq ""} {
  source flow/lib/parasitics.tcl
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk_core] period]
set mean [mean_clock_arrival clk_core]
puts [format "budgets: clk_core period %.3f ns, mean register arrival %.3f ns (%s clocks)" $period $mean $clocks]

# Return the worst late arrival, or the earliest required time, at a pin over both edges
proc worst_property {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      continue
    }
    if {$kind eq "arrival"} {
      lappend values $arrival
    } else {
      set slack [get_property $pin slack_max_$edge]
      if {$slack ne "" && abs($slack) < 1e9} {
        lappend values [expr {$slack + $arrival}]
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$kind eq "arrival" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Return whether a block pin or an instance pin shares its net with some other pin
proc connected {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set misses 0
set block [ord::get_db_block]

# Measure the top's side of every engine pin
# An input pin's side runs from the mean arrival to the pin. An output pin's side is what the
# capturing register needs after the pin, so the top's required time at the pin is taken from
# the period less the uncertainty.
if {$level eq "top"} {
  foreach engine $engines {
    set worst ""
    set functional ""
    set timed 0
    foreach pin [get_pins $engine/*] {
      set name [get_name $pin]
      if {[regsub {\[.*} $name {}] in $skipped} {
        continue
      }
      if {![connected [[$block findInst $engine] findITerm $name]]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set arrival [worst_property $pin arrival]
        if {$arrival eq ""} {
          continue
        }
        set side [expr {$arrival - $mean}]
      } else {
        set required [worst_property $pin required]
        if {$required eq ""} {
          continue
        }
        set side [expr {$period - $uncertainty + $mean - $required}]
      }
      incr timed
      if {$side > $top_budget} {
        puts [format "budgets: MISS %s/%s (%s) top side %.3f ns over %.2f ns" $engine $name $direction $side $top_budget]
        incr misses
      }
      if {$worst eq "" || $side > [lindex $worst 0]} {
        set worst [list $side $name $direction]
      }
      if {![string match scan_* $name] && ($functional eq "" || $side > [lindex $functional 0])} {
        set functional [list $side $name $direction]
      }
    }
    if {$worst eq ""} {
      puts "budgets: MISS $engine has no timed pin"
      incr misses
      continue
    }
    lassign $worst side name direction
    puts [format "budgets: %s worst pin %s (%s), top side %.3f ns of %.2f, margin %.3f ns, %d pins timed" \
      $engine $name $direction $side $top_budget [expr {$top_budget - $side}] $timed]
    if {$functional ne ""} {
      lassign $functional side name direction
      puts [format "budgets: %s worst pin outside the scan ports %s (%s), top side %.3f ns, margin %.3f ns" \
        $engine $name $direction $side [expr {$top_budget - $side}]]
    }
  }
}

# Measure the engine's side of every port against its own budget
# With 4.5 ns outside, the engine's side of a port is its budget less the port's worst slack.
if {$level eq "engine"} {
  set worst ""
  set timed 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[regsub {\[.*} $name {}] in $skipped} {
      continue
    }
    if {![connected [$block findBTerm $name]]} {
      continue
    }
    set slack [get_property $port slack_max]
    if {$slack eq "" || abs($slack) > 1e9} {
      continue
    }
    incr timed
    set side [expr {$engine_budget - $slack}]
    if {$side > $engine_budget} {
      puts [format "budgets: MISS %s engine side %.3f ns over %.2f ns" $name $side $engine_budget]
      incr misses
    }
    if {$worst eq "" || $side > [lindex $worst 0]} {
      set worst [list $side $name]
    }
  }
  lassign $worst side name
  puts [format "budgets: engine worst port %s, engine side %.3f ns of %.2f, margin %.3f ns, %d ports timed" \
    $name $side $engine_budget [expr {$engine_budget - $side}] $timed]
}

if {$misses} {
  puts "budgets: FAIL, $misses pins over budget"
  exit 1
}
puts "budgets: PASS"
exit 0
