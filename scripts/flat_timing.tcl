# Flat timing of the top and its four engines

# Read the settings from the environment
foreach name {TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set period_cut [expr {[info exists ::env(PERIOD_CUT)] ? $::env(PERIOD_CUT) : 0.0}]
set release_check [expr {[info exists ::env(RELEASE_REGISTERS)] && $::env(RELEASE_REGISTERS) eq "1"}]
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set label "$mode $corner"
set failures {}

source flow/lib/kit.tcl
file mkdir $out
set prefix $out/${mode}_$corner

# Check the inputs
set inputs [list $::env(TOP_NETLIST) $::env(ENGINE_NETLIST) $::env(TOP_SPEF) $::env(ENGINE_SPEF) \
  $cell_lib($corner) flow/hutt_bd/$mode.sdc]
foreach name {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend inputs [sram_lib $name $corner]
}
set missing 0
foreach path $inputs {
  if {![file readable $path]} {
    puts "flat $label: missing input $path"
    incr missing
  }
}
if {$missing} {
  exit 1
}
sta::set_thread_count 2

# Read the views of one corner
puts "flat $label: reading views and netlists"
read_liberty $cell_lib($corner)
foreach name {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [sram_lib $name $corner]
}

# Link the top with the engine's own netlist in all four places
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hutt_bd

# Look for instances that have no view or no netlist
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  set connected 0
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    lappend unlinked "[sta::get_full_name $inst] ([[$inst cell] name])"
  }
}
foreach engine $engines {
  if {[sta::find_instance $engine] eq "NULL"} {
    lappend unlinked "$engine (missing)"
  }
}
foreach name $unlinked {
  puts "flat $label: unlinked instance $name"
}
if {[llength $unlinked]} {
  lappend failures "[llength $unlinked] unlinked instances"
}
puts "flat $label: [llength [sta::network_leaf_instances]] leaf instances linked"

# Read the parasitics once, the top's first and then each engine's under its own instance
# The timer joins a net across an engine pin only in this order. Read the other way, the
# driver sees neither part of the net. A second reading under an instance adds its capacitance
# to the first, so the constraints must set every load ahead of their arrival query.
puts "flat $label: reading parasitics"
read_spef $::env(TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(ENGINE_SPEF)
}

# Match -regexp cell patterns against the plain flat names, as the layout database has them
# The netlist reader keeps the slashes and brackets of the flattened names escaped, so a regular
# expression of the constraints would find nothing here while it finds its cells in sign-off.
rename ::sta::get_cells ::sta::get_cells_escaped
rename ::get_cells {}
proc ::sta::get_cells {args} {
  set at [lsearch -exact $args -regexp]
  if {$at < 0} {
    return [::sta::get_cells_escaped {*}$args]
  }
  set args [lreplace $args $at $at]
  set quiet [expr {[lsearch -exact $args -quiet] >= 0}]
  set pattern [lindex $args end]
  if {![info exists ::plain_names]} {
    foreach inst [sta::network_leaf_instances] {
      dict set ::plain_names [get_full_name $inst] $inst
    }
  }
  set found [dict values [dict filter $::plain_names script {name inst} {regexp "^(?:$pattern)\$" $name}]]
  if {![llength $found] && !$quiet} {
    puts "flat $::label: no cell matches $pattern"
    lappend ::failures "constraint matches nothing: get_cells -regexp $pattern"
  }
  return $found
}
interp alias {} ::get_cells {} ::sta::get_cells

# Read the reference pins of the top level's port budgets
set top_references {}
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : ""}]
if {$top_sdc ne ""} {
  if {[file readable $top_sdc]} {
    set handle [open $top_sdc]
    foreach line [split [read $handle] \n] {
      if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin_name]} {
        dict set top_references $clock $pin_name 1
      }
    }
    close $handle
  }
  if {![dict size $top_references]} {
    lappend failures "no reference pin read from $top_sdc"
  }
  dict for {clock names} $top_references {
    if {[dict size $names] != 1} {
      lappend failures "$clock has [dict size $names] reference pins in $top_sdc"
    }
    dict set top_references $clock [lindex [dict keys $names] 0]
  }
}

# Refer the port budgets to the top level's clock reference
# At the top level the engines and the memories are macros, which the SDC's clock helper leaves out of
# the mean arrival. Flat, their registers would join the mean and move the reference of every port
# budget, so the top level's reference pin is taken where it is given, and else the mean is taken over
# the top's own registers. FLAT_REFERENCE=all keeps the helper as it is, for the self-test only.
set ::top_reference [expr {!([info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) eq "all")}]
set ::top_references $top_references
proc top_registers {pins} {
  dict filter $pins script {pin corners} {
    expr {![regexp {^u_engine_\d/} [get_full_name $pin]] && ![string match RM_IHPSG13_* [[[$pin instance] cell] name]]}
  }
}
proc wrap_clock_helper {command code result operation} {
  if {!$::top_reference || $code != 0 || ![string match *sdc.tcl [lindex $command end]] ||
      [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [all_latencies $skip]
    if {$::reading_constraints} {
      set found [dict map {clock pins} $found {::top_registers $pins}]
    }
    return $found
  }
  if {![dict size $::top_references] || !$::clock_tree_built} {
    return
  }
  proc ::at_mean_arrival {clock} {
    set name [sta::get_name [sta::get_clock_error clock $clock]]
    if {![dict exists $::top_references $name]} {
      error "the top level's constraints give $name no reference pin"
    }
    set label [dict get $::top_references $name]
    set pin [sta::find_pin $label]
    if {$pin eq "NULL"} {
      error "the top level's reference pin $label of $name is not found"
    }
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
  }
}
trace add execution source leave wrap_clock_helper

# Read the top's constraints of the mode, and fail on a pattern that matches nothing
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set ::reading_constraints 1
sta::redirect_string_begin
set code [catch {read_sdc flow/hutt_bd/$mode.sdc} message]
set messages [sta::redirect_string_end]
set ::reading_constraints 0
puts -nonewline $messages
if {$code} {
  puts "flat $label: the constraints failed: $message"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: [string trim $line]"
  }
}
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Compare the reference pins with the top level's, and give their clock arrival
proc clock_arrival_at {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin_name
  dict set references $clock [list $pin_name $::clock_arrival::chosen($key)]
}
if {![dict size $references] && $clocks eq "propagated"} {
  lappend failures "no port budget has a reference pin"
}
dict for {clock reference} $references {
  lassign $reference flat_name flat_pin
  set flat_time [clock_arrival_at $flat_pin $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set top_times [lmap corners [dict values [top_registers $pins]] {lindex [dict values $corners] 0}]
  set top_mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$top_times] / max(1, [llength $top_times])}]]
  puts [format "flat %s: reference of %s %s, clock arrival %.3f ns; mean %.3f ns at the top's registers, %.3f ns at all" \
    $label $clock $flat_name $flat_time $top_mean $mean]
  if {![dict size $top_references]} {
    puts "flat $label: reference of $clock not compared with the top level"
  } elseif {![dict exists $top_references $clock]} {
    lappend failures "$clock has a reference pin here, and none at the top level"
  } elseif {[dict get $top_references $clock] ne $flat_name} {
    set top_name [dict get $top_references $clock]
    set top_time [clock_arrival_at [sta::find_pin $top_name] $clock]
    lappend failures [format "reference of %s differs from the top level's, %s at %.3f ns against %s at %.3f ns" \
      $clock $flat_name $flat_time $top_name $top_time]
  }
}
dict for {clock top_name} $top_references {
  if {![dict exists $references $clock]} {
    lappend failures "$clock has no reference pin here, and $top_name at the top level"
  }
}

# Shorten the period for the self-test by taking the cut from the setup uncertainty
if {$period_cut > 0} {
  puts "flat $label: period shortened by $period_cut ns"
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.25 + $period_cut}] $clock
  }
}

# Look for nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set listing 1
  } elseif {[regexp {^Found \d+} $line]} {
    set listing 0
  } elseif {$listing && $line ne ""} {
    lappend unannotated $line
  }
}
# Leave out pins without a net and nets with a single pin, which carry no signal
proc carries_signal {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set count 0
  while {[$pins has_next]} {
    if {![[$pins next] is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return [expr {$count > 1}]
}
set unannotated [lmap name $unannotated {expr {[carries_signal $name] ? $name : [continue]}}]
foreach net [lrange $unannotated 0 49] {
  puts "flat $label: unannotated net $net"
}
if {[llength $unannotated] > 50} {
  puts "flat $label: and [expr {[llength $unannotated] - 50}] more unannotated nets"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] unannotated nets"
}
if {![regexp {Found \d+} $annotation]} {
  lappend failures "report_parasitic_annotation could not be read"
}

# Sort the sequential instances by level
set groups(top) {}
foreach engine $engines {
  set groups($engine) {}
}
set sequential [all_registers -cells]
foreach inst [sta::network_leaf_instances] {
  set view [$inst liberty_cell]
  if {$view ne "NULL" && ([string match RM_IHPSG13_* [$view name]] || [$view name] eq $clock_gate_cell)} {
    lappend sequential $inst
  }
}
foreach inst $sequential {
  set name [sta::get_full_name $inst]
  set level top
  regexp {^(u_engine_\d)/} $name -> level
  lappend groups($level) $inst
}
foreach level [concat top $engines] {
  puts "flat $label: $level has [llength $groups($level)] registers, memories and clock gates"
}

# Find each engine's reset release register in the top
if {$release_check} {
  foreach inst $groups(top) {
    if {[regexp {^u_engine_port_(\d)/release_engine_reg$} [string map {\\ {}} [sta::get_full_name $inst]] -> number]} {
      lappend release(u_engine_$number) $inst
    }
  }
  foreach engine $engines {
    if {![info exists release($engine)]} {
      set release($engine) {}
    }
    if {[llength $release($engine)] != 1} {
      lappend failures "[llength $release($engine)] reset release registers for $engine"
      set release($engine) {}
    }
  }
}

# Split the engine pins by direction, leaving out the clock and the test controls
foreach engine $engines {
  set pins_in($engine) {}
  set pins_out($engine) {}
  foreach pin [get_pins $engine/*] {
    if {[get_name $pin] in {clk_core test_se test_mode}} {
      continue
    }
    switch [sta::pin_direction $pin] {
      input { lappend pins_in($engine) $pin }
      output { lappend pins_out($engine) $pin }
    }
  }
}

# Return the worst slack of the paths that match some filter, or an empty string for none
proc worst {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slack ""
  foreach end $ends {
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set ::worst_end($side) $end
    }
  }
  return $slack
}

# Measure the worst slack of each class of paths
set top_from [concat $groups(top) [all_inputs -no_clocks]]
set top_to [concat $groups(top) [all_outputs]]
set results {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set classes [list overall {} top [list -from $top_from -to $top_to] \
    inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
  foreach engine $engines {
    lappend classes "$engine inside" [list -from $groups($engine) -to $groups($engine)]
    lappend classes "top to $engine" [list -through $pins_in($engine)]
    lappend classes "$engine to top" [list -through $pins_out($engine)]
  }
  if {$release_check && $side eq "min"} {
    foreach engine $engines {
      if {[llength $release($engine)]} {
        lappend classes "$engine release" [list -from $release($engine) -to $groups($engine)]
      }
      lappend classes "$engine reset pin" [list -through [sta::find_pin $engine/rst_core_n] -to $groups($engine)]
    }
  }
  set paths [open $prefix.$check.txt w]
  foreach {class filter} $classes {
    puts "flat $label: $check of $class"
    array unset ::worst_end
    set slack [worst $side {*}$filter]
    dict set results $check $class $slack
    if {$slack eq ""} {
      puts $paths "$check, $class: no path\n"
      continue
    }
    puts $paths "$check, $class: worst slack [format %.3f $slack] ns"
    sta::redirect_string_begin
    sta::report_path_end $::worst_end($side)
    puts $paths [sta::redirect_string_end]
    if {$slack < 0} {
      lappend failures [format "%s slack %.3f ns on %s" $check $slack $class]
    }
  }
  close $paths
}

# Gather the clock latency at every register by level
array set latency {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  dict for {pin corners} $pins {
    set level top
    regexp {^(u_engine_\d)/} [get_full_name $pin] -> level
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend latency($name,all) $time
    lappend latency($name,$level) $time
    if {$level ne "top"} {
      lappend latency($name,engines) $time
    }
  }
}

# Write the summary
set handle [open $prefix.summary.txt w]
foreach check {setup hold} {
  dict for {class slack} [dict get $results $check] {
    set text none
    if {$slack ne ""} {
      set text [format %.3f $slack]
    }
    puts $handle [join [list slack $mode $corner $check $class $text] \t]
    puts [format "flat %s: %s slack %-18s %8s ns" $label $check $class $text]
  }
}
foreach clock [all_clocks] {
  set clock [get_name $clock]
  foreach level [concat all top engines $engines] {
    if {![info exists latency($clock,$level)]} {
      continue
    }
    set values $latency($clock,$level)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [join [list latency $mode $corner $clock $level [llength $values] \
      [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]] \t]
    puts [format "flat %s: latency %s %-10s %5d registers, min %.3f, max %.3f, mean %.3f, skew %.3f ns" \
      $label $clock $level [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  if {$clocks eq "ideal"} {
    puts $handle [join [list latency $mode $corner $clock ideal] \t]
    puts "flat $label: latency $clock ideal"
  }
}
foreach failure $failures {
  puts $handle [join [list failure $mode $corner $failure] \t]
}
close $handle

# Fail on any finding
foreach failure $failures {
  puts "flat $label: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flat $label: PASS"
exit 0
