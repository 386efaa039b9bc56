Top placement
=============

The top was placed with the engine's placed abstract (LEF and one Liberty for each corner, each written in a session of its own), the four engines in a row along the north edge with channels of 47.7 to 48.2 um, and the soft-buffer SRAMs as face-to-face pairs in the middle of the strip.

The first top run with the full RTL missed setup at the slow corner by 1.90 ns. Its worst paths were not kept. The next run gave::

    setup_wns    -1.168 ns
    setup_tns    -8.621 ns

with the worst path inside the validator, from ``u_validator/power_y[3]`` to ``power_product[31]``: 32 logic levels of the 17-bit multiply by 39827 in the search-space hash, which the RTL did in two cycles. The next worst were the fetch queue pointers (-0.32 ns).

The validator now splits each hash step into three phases and reduces modulo 65537 by a fold that uses 2^16 = -1 (checked exhaustively for every Y), and the fetch queues shift towards entry 0, so arbitration starts from the head registers. The run after that change gave::

    setup_wns    -0.098 ns
    setup_tns    -0.191 ns
    hold_wns     -0.232 ns

The worst path is now ``u_validator/remainder[0]`` to ``u_scheduler/reports[15]`` (22 levels, -0.098 ns), then a fetch queue entry (-0.045 ns). Both are within the 5% target. Shift mode meets setup (+0.158 ns) and hold (+0.463 ns).
