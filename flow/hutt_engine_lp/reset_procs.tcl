# Reset tree procedures

# Return the net of the internal reset, the output of the test-mode bypass mux behind the release register
proc reset_root_net {} {
  set release [find_instance $::reset_release_register]
  set muxes {}
  foreach iterm [[[$release findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "reset: $::reset_release_register feeds [llength $muxes] bypass muxes, not one"
  }
  return [[[lindex $muxes 0] findITerm X] getNet]
}

# Return the sinks of a reset net through its buffers, as a list of {iterm depth}
proc reset_tree_sinks {net {depth 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[reset_tree_sinks [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks [list $iterm $depth]
    }
  }
  return $sinks
}

# Replace the reset net's fanout by a tree of equal depth, whose nets and buffers repair leaves alone
proc build_reset_tree {net fanout buffers} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] <= 1} {
    error "reset: [$net getName] has [llength $iterms] reset pins"
  }
  set tree [build_equal_tree $net $iterms $fanout $buffers reset_buffer RESET]

  # Keep the tree from repair, which would buffer its nets again
  # A kept instance takes no new connection, so its supplies are joined first.
  global_connect
  foreach inst $tree {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  $net setDoNotTouch 1
}

# Free the reset tree's nets, which the antenna repair must reach with its diodes, and keep its buffers
proc free_reset_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "RESET"} {
      $net setDoNotTouch 0
      incr count
    }
  }
  set root [reset_root_net]
  $root setDoNotTouch 0
  puts "reset: $count tree nets freed for antenna repair"
}
