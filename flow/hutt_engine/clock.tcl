# Engine clock tree settings

# Tree shape
# The kit's fanout limit of 8 binds the tree too, so leaves hold 8 sinks at most.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Sinks farther than this from their driver get a buffer of their own after the tree
set distant_sink_limit 150

# Memory clocks
# The three memories' clock pins are taken off the net before the tree is built and hung on the
# register tree near its root afterwards, each on a buffer of its own beside its pins, so that they
# see sharp edges and are clocked ahead of the registers around them. Their inputs need up to 1.4 ns
# of hold at the slow corner.
set early_clock_pins {*u_survivor_low/u_macro/A_CLK *u_survivor_low/u_macro/B_CLK
  *u_survivor_high/u_macro/A_CLK *u_survivor_high/u_macro/B_CLK
  *u_candidate_buffer/u_macro/A_CLK *u_candidate_buffer/u_macro/B_CLK}
set early_clock_depth 2
set early_clock_buffer sg13g2_buf_8
set macro_clock_pins {*/u_macro/A_CLK}

# Repair after the tree
# The constraints are read again with the tree built, so that the port budgets count from the
# registers' mean arrival. Hold is repaired at both corners with delay cells.
set hold_margin 0.05
set hold_buffer sg13g2_dlygate4sd3_1
