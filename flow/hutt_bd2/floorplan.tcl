# Second base floorplan

# Keep the released top's outline, engine places, memories, pins and grid
source flow/hutt_bd/floorplan.tcl

# Keep the gaps between the memory columns for the clock and reset trees' buffers
# A soft blockage keeps global placement out and lets the trees' buffers stand there, so that a trunk
# can cross the memory rows without detours, and no register sits between two memories.
set gap_bottom [ord::microns_to_dbu [expr {$lower_y - $macro_halo}]]
set gap_top [ord::microns_to_dbu [expr {$upper_y + $sram_height + $macro_halo}]]
for {set index 0} {$index < 3} {incr index} {
  set left [expr {$pairs_left + ($index + 1) * $sram_width + $index * $sram_column_gap}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] $gap_bottom \
    [ord::microns_to_dbu [expr {$left + $sram_column_gap}]] $gap_top]
  $blockage setSoft
}
