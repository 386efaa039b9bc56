# Low-power engine clock tree settings

source flow/hutt_engine/clock.tcl

# Tree shape
# Leaves take sg13g2_buf_4, where the released tree took sg13g2_buf_16 throughout, and the branches
# sg13g2_buf_8 and _16. Clustering on two levels gives branches of up to eight where the binary tree gave two.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_diameter 100
set cts_cluster_levels 2
set cts_buffer_distance 300

# Buffers between the clock pin and the tree's branches, which keep the port's net short
set clock_root_delay {sg13g2_buf_16}

# Memory clocks, each on a buffer of its own fed from beside the port, delayed towards the released engine's
# arrival at the slow corner on its extraction
# With targets 0.02 ns later than these, a trial route's extraction read the memories 0.023 ns late at slow
# and 0.041 ns late at fast against the released engine.
set early_clock_targets {*u_survivor_low/u_macro 0.795 *u_survivor_high/u_macro 0.841 *u_candidate_buffer/u_macro 0.894}

# Gate subtrees, as {leaf branch root}, the root beside the gate
set gate_tree_buffers {sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_16 {}}
set gate_leaf_span 120

# Trunks to the gates, each of equal depth, as {leaf branch root trunk}: a buffer beside the port, one at
# the gates' middle and one for each group of up to eight gates; the gates of the deepest subtrees take a
# trunk of their own
set gate_trunk_fanout 8
set gate_trunk_buffers {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set direct_gates {*u_path_metric_gate* *u_decision_gate*}

# Balance: each group of registers within the tolerance of the latest group or of the target at the slow
# corner, by buffers behind its gate or its subtree's entry
# The target is the released engine's mean arrival (1.811 ns on its extraction) plus what the estimates
# after repair read over the extraction in two trial routes (0.083 and 0.031 ns).
set clock_balance_tolerance 0.05
set clock_register_target 1.87
set clock_delay_buffer sg13g2_buf_4

# Clock wire per micron for the tree's estimates, in kohm and pF, before the corner's scaling
set clock_wire_resistance 2.5e-3
set clock_wire_capacitance 1.7e-4
