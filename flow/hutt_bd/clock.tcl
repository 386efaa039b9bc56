# Top clock tree settings

# Tree shape
# The kit's fanout limit of 8 binds the tree too, so leaves hold 8 sinks at most. The roots stand at
# the south edge under the middle of the strip, next to the clock pins.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150

# Sinks farther than this from their driver get a buffer of their own after the tree
set distant_sink_limit 150

# Engine and memory clocks
# Each engine's clock pin is balanced against the latency that its timing view gives, so that its
# registers and the top's port registers under it are clocked together. The soft-buffer memories'
# clock pins are taken off the net before the tree is built and hung near the root afterwards.
set block_clock_pins {u_engine_0/clk_core u_engine_1/clk_core u_engine_2/clk_core u_engine_3/clk_core}
set early_clock_pins {*u_soft_buffer/u_bank_*_sram_*/u_macro/A_CLK}
# The tree's root is a long chain of delay buffers that balances the registers against the engines'
# insertion delay, and it lies far from the memories, so they hang four levels above the leaves.
set early_clock_depth end-4
set early_clock_buffer sg13g2_buf_8
set macro_clock_pins [concat {*/u_macro/A_CLK} $block_clock_pins]

# Repair after the tree
set hold_margin 0.05
set hold_buffer sg13g2_dlygate4sd3_1
