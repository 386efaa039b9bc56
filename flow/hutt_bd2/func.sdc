# Second base constraints, functional mode

# Keep the released top's clocks, modes and budgets
source flow/hutt_bd/func.sdc
