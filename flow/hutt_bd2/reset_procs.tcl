# Reset tree procedures of the second base

# Return the reset pins among the loads of a net
proc reset_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Drive the reset pins of a net through a tree of equal depth, and keep its nets and buffers from repair
proc build_reset_net {net prefix} {
  set pins [reset_pins $net]
  if {[llength $pins] <= 1} {
    error "reset: [$net getName] has [llength $pins] reset pins"
  }
  set tree [build_equal_tree $net $pins $::reset_tree_fanout $::reset_tree_buffers $prefix RESET \
    [ord::microns_to_dbu $::reset_leaf_span]]
  keep_reset_cells $tree
  $net setDoNotTouch 1
  return $tree
}

# Keep buffers and their output nets from repair
# A kept instance takes no new connection, so its supplies are joined first.
proc keep_reset_cells {insts} {
  global_connect
  foreach inst $insts {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# Place each engine's release register and its test-mode bypass under the engine's reset pin
proc place_release_registers {} {
  for {set index 0} {$index < 4} {incr index} {
    set pin [[find_instance u_engine_$index] findITerm rst_core_n]
    lassign [$pin getAvgXY] valid x y
    set register [find_instance u_engine_port_$index/release_engine_reg]
    set height [[$register getMaster] getHeight]
    $register setLocation $x [expr {$y - [ord::microns_to_dbu $::macro_halo] - 4 * $height}]

    # Stand the test-mode bypass that drives the pin beside it, with the inverters between the two, and give the
    # register's and the inverters' other loads a buffer of their own, so that the pin's path stays short
    # Synthesis also takes the release register's output into the scheduler's logic across the strip, and that
    # wire put 0.23 pF on the register in a trial route.
    set bypass [[[$pin getNet] getFirstOutput] getInst]
    $bypass setLocation $x [expr {$y - [ord::microns_to_dbu $::macro_halo] - 3 * $height}]
    set path [list $bypass]
    foreach iterm [$bypass getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
        set inverter [$driver getInst]
        $inverter setLocation [expr {$x + 4 * $height}] [expr {$y - [ord::microns_to_dbu $::macro_halo] - 3 * $height}]
        lappend path $inverter
      }
    }
    foreach driver [list $register {*}[lrange $path 1 end]] {
      set output [expr {$driver eq $register ? [$register findITerm Q] : [$driver findITerm Y]}]
      set others {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $path} {
          lappend others $iterm
        }
      }
      if {[llength $others]} {
        lassign [$driver getLocation] driver_x driver_y
        set buffer [add_tree_buffer $::engine_reset_buffer engine_reset_${index}_fanout_[llength $path] $driver_x $driver_y \
          $others SIGNAL]
        [$buffer findITerm A] connect [$output getNet]
        lappend path $buffer
      }
    }
    puts [format "reset: u_engine_port_%d/release_engine_reg under its engine's reset pin at (%.1f, %.1f) um" $index \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Return the engine's hold arc at its reset pin at the fast corner, from its timing view
proc engine_reset_hold {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {pin\s*\(\s*"?rst_core_n"?\s*\)\s*\{(.*?)\n    \}} $text -> body]
      || ![regexp {timing_type : hold_rising;.*?values\s*\(\s*"([-0-9.]+)"} $body -> hold]} {
    error "reset: $lib gives no hold arc at rst_core_n"
  }
  return $hold
}

# Give each engine's reset net the stages that its least delay needs, at least one, each a kept buffer beside the
# pin, so that the pin's slew stays with the buffer
proc build_engine_reset_nets {hold} {
  set least [expr {$hold + $::engine_clock_arrival_fast + 0.05 + $::engine_reset_margin - $::register_clock_arrival_fast}]
  set stages [expr {$least > 0 ? max(1, int(ceil($least / $::engine_reset_stage_delay))) : 1}]
  puts [format "reset: engine hold arc %.3f ns at fast, least delay %+.3f ns before clock-to-output, %d stages, a buffer at the pin at least" \
    $hold $least $stages]
  for {set index 0} {$index < 4} {incr index} {
    set pin [[find_instance u_engine_$index] findITerm rst_core_n]
    set net [$pin getNet]
    lassign [$pin getAvgXY] valid x y
    set y [expr {$y - [ord::microns_to_dbu $::macro_halo] - [ord::microns_to_dbu 8]}]
    set chain {}
    set load $pin
    for {set stage 0} {$stage < $stages} {incr stage} {
      set inst [add_tree_buffer $::engine_reset_buffer engine_reset_${index}_$stage $x $y [list $load] RESET]
      [$inst findITerm A] connect $net
      set load [$inst findITerm A]
      lappend chain $inst
    }
    keep_reset_cells $chain
    [$pin getNet] setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
