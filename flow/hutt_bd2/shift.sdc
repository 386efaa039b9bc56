# Second base constraints, scan shift

# Keep the released top's shift constraints
source flow/hutt_bd/shift.sdc
