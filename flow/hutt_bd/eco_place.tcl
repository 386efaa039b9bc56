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
global_placement -skip_initial_place -density 0.8
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
