# Low-power engine floorplan

# Take the released engine's outline, memories, pins and grid, so that the top places the revision unchanged
source flow/hutt_engine/floorplan.tcl
