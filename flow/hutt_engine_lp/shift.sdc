# Low-power engine constraints, scan shift

# Keep the released engine's shift clock and scan budgets
source flow/hutt_engine/shift.sdc
