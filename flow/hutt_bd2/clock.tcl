# Second base clock tree settings

source flow/hutt_bd/clock.tcl

# Register subtrees, one tree of equal depth for each band of the strip between the memory rows, as
# {leaf branch root}, each leaf of at most eight registers within the span, width and height together
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 100
set band_tree_buffers {sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_16}
set band_leaf_span 120

# Largest group of registers that the balance delays as one
set balance_group_size 320

# Gate subtrees, as {leaf branch root}, the root beside the gate
set gate_tree_buffers {sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_16 {}}
set gate_leaf_span 120

# Branch pins, taken off the net before the tree is built
set memory_clock_pins {*u_soft_buffer/u_bank_*_sram_*/u_macro/A_CLK}
set engine_clock_pins {u_engine_[0-3]/clk_core}

# Trunks from each clock pin, as waypoints in um: north through the middle gap of the memory rows to the
# root under the middle of the strip, a buffer at least every trunk_step um
set trunk_buffer sg13g2_buf_16
set trunk_step {clk_core 450 clk_fabric 800}
set repeater_length 450
set engine_repeater_length 600
set trunk_waypoints {clk_core {2156 590} clk_fabric {2156 940 2740 940}}

# Mean arrival at the top's registers at slow and fast, as in the released subsystem, in ns
# The engines' branches arrive earlier by the engine's own insertion, and the memories' by a lead at slow.
set register_targets {clk_core {3.257 1.429} clk_fabric {1.409 0.597}}
set memory_lead 0.05

# What the global routes' estimates read over the extraction at slow and fast, in ns, for the registers of each
# clock, the engines' clock pins and the memories' clock pins, from the first routed trial (bd2-cts-10)
set estimate_offsets {clk_core {0.144 0.136} clk_fabric {0.106 0.094} engines {0.124 0.150} memories {0.044 0.062}}

# Delay cells of the balance, with their nominal delays at slow and fast in ns: buffers for the fine steps, and
# a delay gate for the coarse ones, whose delay at slow is a larger multiple of its delay at fast than a
# buffer's, so that a long chain keeps the fast corner's mean with the released tree's
set clock_delay_buffer sg13g2_buf_4
set clock_delay_delay 0.12
set clock_delay_fast 0.065
set clock_coarse_delay {sg13g2_dlygate4sd3_1 0.58 0.27}
set clock_pad_buffer sg13g2_buf_4
set clock_balance_rounds 4

# Clock wire per micron for the tree's estimates, in kohm and pF, before the corner's scaling
set clock_wire_resistance 2.5e-3
set clock_wire_capacitance 1.7e-4
