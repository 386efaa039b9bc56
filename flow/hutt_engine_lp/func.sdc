# Low-power engine constraints, functional mode

# Keep the released engine's clock, modes and budgets
source flow/hutt_engine/func.sdc
