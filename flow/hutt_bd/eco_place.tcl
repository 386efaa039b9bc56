# Top placement of the late change's cells

# Spread the new cells with the global placer, every frozen cell fixed
# Legalized straight from their relaxed places, the 1,600 new cells of the validator's patch went up to
# 138 um from them, because the validator's part of the strip has no room, and setup fell by 5 ns.
lassign $state frozen_nets frozen_insts
set firm {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
puts "eco: [llength $firm] frozen cells fixed for global placement"
# In top-eco-9 the cells of the second power chain's fold, 28 gates deep, each drove 0.015 to 0.025 pF
# (50 to 110 um of wire), and the routed fold missed setup by 0.37 to 0.62 ns. A target density of 0.92
# lets the bins near the validator, which the frozen cells already fill to 0.7 or more, take the new
# cells, and timing-driven placement weights the nets of the failing paths.
global_placement -skip_initial_place -density 0.92 -timing_driven
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
