# Timing ECO of the engine's late change on the routed engine: the frozen timing ECO (lib/eco_timing.tcl),
# with antenna diodes left out of repair_design's fanout count

# repair_design counts the antenna diodes on a net as loads. Sign-off's fanout limit (8 on IHP) leaves
# them aside, and the frozen engine's nets carry the diodes that its antenna repair put there after the
# last repair_design. In engine-eco-1 the frozen stage's repair_design took the four diodes on
# u_candidate_buffer/read_data[22] for loads (12 against 8, where sign-off counts 8), split the net behind
# two fanout buffers, and the branch-metric path through it lost 0.63 ns (+0.519 ns in the frozen engine,
# -0.112 ns in the late change on the flow's extraction and in flat timing, +0.070 ns in sign-off).
# Nets over the limit only by their diodes are held dont-touch while repair_design runs.
rename repair_design repair_design_counting_diodes
proc repair_design {args} {
  set limit 8
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
        incr diodes
      }
    }
    if {$loads > $limit && $loads - $diodes <= $limit} {
      set found [sta::find_net [string map {\\ {}} [$net getName]]]
      if {$found eq ""} {
        error "eco: net [$net getName] not found in the timer"
      }
      lappend kept $found
    }
  }
  puts "eco: [llength $kept] nets over the fanout limit only by antenna diodes, kept from repair_design"
  if {[llength $kept]} {
    set_dont_touch $kept
  }
  repair_design_counting_diodes {*}$args
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
}

source flow/lib/eco_timing.tcl
