Hutt-BD specification
=====================

Hutt-BD is the exhaustive PDCCH blind decoder of an LTE network-analyzer receiver. It is built in IHP SG13G2 for a core clock of 133 MHz (7.5 ns). The equalizer writes each subframe's control region, as CCE-ordered 6-bit LLRs, into a soft buffer of two banks. A scheduler hands every candidate (start CCE, aggregation level, payload size) of a full bank to one of four identical decoder engines. Each engine undoes the rate matching, runs a tail-biting Viterbi decode, takes the CRC residue as the candidate RNTI and scores the decode by re-encoding it against the soft input. A validator keeps every candidate whose score clears the threshold of its size and level and whose position lies in the search space of its RNTI, and reports it on a 64-bit AXI4-Stream.

The design has two levels. The engine ``hutt_engine`` is a hardened partition, placed four times. The top ``hutt_bd`` holds the soft buffer, the scheduler, the validator, the report queue, the register block and two stages of the analyzer's capture bus. Ports, registers and report words are given in the interface document (Hutt-BD interface). The reference model in ``model/`` computes every result word and report bit-exactly from this document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``bd_ingress``
     - top
     - Takes the LLR stream into the fill bank, counts CCEs, and hands the full bank to the scheduler
   * - ``bd_soft_buffer``
     - top
     - Two banks of four single-port SRAMs
   * - ``bd_fetch``
     - top
     - Serves the engines' beat reads from the decode bank, with a round-robin arbiter for each SRAM
   * - ``bd_scheduler``
     - top
     - Takes a full bank with a copy of the settings, walks its candidates and dispatches them, releases the bank
   * - ``bd_validator``
     - top
     - Threshold and search-space tests, report words
   * - ``bd_report``
     - top
     - Report queue and AXI4-Stream master
   * - ``bd_regs``
     - top
     - AHB-Lite registers and the settings crossing
   * - ``bd_capture_pipe``
     - top
     - Two register stages of the capture bus
   * - ``eng_ctrl``
     - engine
     - Descriptor queue, dematch and decode slots, result words
   * - ``eng_dematch``
     - engine
     - Fetches the candidate's beats and writes the combined values into the candidate buffer
   * - ``eng_decoder``
     - engine
     - Sequences the decode of one candidate and holds the survivor memories
   * - ``eng_bmu``
     - engine
     - Branch metrics, one trellis step a cycle
   * - ``eng_acs``
     - engine
     - ``ACS_UNITS`` add-compare-select units (``eng_acs_unit``) with modulo path metrics, and the decision register bank
   * - ``eng_acs_unit``
     - engine
     - One add-compare-select unit
   * - ``eng_traceback``
     - engine
     - Traceback, payload bits last first
   * - ``eng_crc``
     - engine
     - CRC residue from the bits in that order
   * - ``eng_reencode``
     - engine
     - Re-encoding, correlation, magnitude sum and mismatch count
   * - ``eng_divider``
     - engine
     - Serial divide of the metric, two quotient bits a cycle

Throughput
----------

A 20 MHz carrier has 88 CCEs. At levels 1, 2, 4 and 8 that gives 88 + 44 + 22 + 11 = 165 positions, and eight payload sizes give 1,320 decodes in each 1 ms subframe. A subframe lasts 133,000 ``clk_core`` cycles, so each engine has 403 cycles for a candidate on average.

Let A be the payload length, D = A + 16 the number of trellis steps, W the wrap-window length below and E = 72 L the number of LLRs of a candidate at level L. An engine keeps two candidates in its candidate buffer, so the dematch of one candidate overlaps the decode of the other. With 64 ACS units the engine takes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - At D = 77, W = 32
   * - Dematch, one combined value written a cycle, after about 15 cycles of set-up and the first fetch round trip
     - 3D + 15, or the fetch time where that is longer
     - 246
   * - Add-compare-select over D + 2W trellis steps, and six more that find the best end state
     - D + 2W + 10
     - 151
   * - Traceback over D + W steps, with CRC, re-encoding and the metric behind it
     - D + W + 18
     - 127
   * - One candidate in steady state, with one cycle to hand over to the next decode
     - max(3D + 15, 2D + 3W + 29)
     - 279

The workload's largest size (D = 77) is the worst case. Four engines then need 330 x 279 = 92,070 cycles, 69% of a subframe. Over the eight workload sizes (below) the mean D is 52.9, so the workload needs about 1,320 / 4 x 230 = 75,900 cycles, 57% of a subframe. The dematch is limited by fetches only for short payloads at level 8 (135 beats at D = 31), and is still shorter than the decode there.

With 32 ACS units a trellis step takes two cycles, the decode grows to 3D + 5W + 34, and the worst case becomes 330 x 425 = 140,250 cycles, more than a subframe. ``ACS_UNITS`` is therefore 64 unless the first synthesis shows otherwise, and a change of it must restate this table.

Workload
--------

The workload of the testbench and the power analysis is a subframe of 88 CCEs with eight enabled sizes:

.. list-table::
   :header-rows: 1

   * - Size index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Payload A
     - 15
     - 27
     - 28
     - 31
     - 35
     - 43
     - 55
     - 61
   * - D = A + 16
     - 31
     - 43
     - 44
     - 47
     - 51
     - 59
     - 71
     - 77

The size with A = 27 is the one of formats 0 and 1A (``format01a`` = 1). The thresholds of the workload come from the model's study of random input, real DCIs with 3 of every 72 signs wrong, and DCIs of other sizes at magnitude 31 (``model/threshold_study.py``). A level is switched off (1023) where no threshold separates them, which is level 1 for every workload size, level 2 of size 7 and level 4 of size 3:

.. list-table::
   :header-rows: 1

   * - Size index
     - Level 1
     - Level 2
     - Level 4
     - Level 8
   * - 0
     - 1023
     - 930
     - 985
     - 1008
   * - 1
     - 1023
     - 930
     - 978
     - 1000
   * - 2
     - 1023
     - 930
     - 985
     - 1004
   * - 3
     - 1023
     - 930
     - 1023
     - 1008
   * - 4
     - 1023
     - 930
     - 978
     - 1000
   * - 5
     - 1023
     - 930
     - 957
     - 996
   * - 6
     - 1023
     - 930
     - 937
     - 985
   * - 7
     - 1023
     - 1023
     - 930
     - 993

Level-1 candidates are still decoded, so the workload keeps its 1,320 decodes. The workload passes the throughput test when its steady-state subframe takes at most 133,000 cycles from its first dispatch to its last report, with all 1,320 decodes done. At the ports the summary words of back-to-back subframes then follow each other at most 133,000 cycles apart.

Decoding
--------

The decode of one candidate is defined bit-exactly below. Indices start at 0. A candidate is given by its start CCE c, level L, payload length A, and the subframe's LLRs. The rules hold for every A from 0 to 112, although the register block passes only sizes of 12 to 112 bits to the engines.

Candidate LLRs
~~~~~~~~~~~~~~

The candidate's LLRs are l(k) for k = 0 to E - 1, where l(k) is LLR 72c + k of the subframe. LLR n of a subframe is LLR n mod 8 of beat n / 8 (rounded down). The candidate therefore reads beats 9c to 9c + 9L - 1.

The engine requests these beats in the order of its fetch walk. It takes the circular-buffer positions j in groups of eight (j = 0 to 7, 8 to 15 and so on, the last group shorter where 3D is not a multiple of 8), for as long as the group starts below both 3D and E. For each group it reads the repetitions in turn, the LLRs j + 3Dr of the group for r = 0, 1, 2 and so on while j + 3Dr < E, and each repetition takes the one or two beats that hold its LLRs. A beat can therefore be requested more than once. The model's ``fetch_walk`` lists the walk.

Rate dematching
~~~~~~~~~~~~~~~

The rate matching of the tail-biting code (3GPP TS 36.212, Multiplexing and channel coding, section 5.1.4.2) writes the three coded streams d0, d1 and d2 of D bits each through a sub-block interleaver of 32 columns into a circular buffer, and sends E bits from position 0, skipping the dummy positions and wrapping round. Let R = ceil(D / 32) and N_D = 32 R - D. Position p of the circular buffer, for p = 0 to 96 R - 1, belongs to stream s = p / (32 R) and, with k = p mod 32 R, to the interleaver input y = P(k / R) + 32 (k mod R), where P is the column permutation of that section (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31, 0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30). Position p is a dummy when y < N_D, and otherwise carries bit i = y - N_D of stream s.

The non-dummy positions, in order, are numbered j = 0 to 3D - 1. The bit sent as LLR k is position j = k mod 3D, so position j is sent as LLRs j, j + 3D, j + 6D and so on while below E. Its combined soft value is

  v(s, i) = sat10( l(j) + l(j + 3D) + l(j + 6D) + ... )

added in that order, where sat10 limits each partial sum to -512 to 511. A position that was never sent (j >= E) has v = 0. The largest sum possible is 12 x 32 = 384 (level 8 at D = 16, the shortest payload that an engine accepts), so the limit never acts on sent data.

Branch metrics
~~~~~~~~~~~~~~

For trellis step i the three soft values are clipped to q_s = min(31, max(-31, v(s, i))). The branch metric of coded bits (b0, b1, b2) is

  m(b0, b1, b2) = sum over s of (31 + q_s if b_s = 1, else 31 - q_s),

from 0 to 186. A low metric is a good match.

Trellis
~~~~~~~

The encoder is that of 3GPP TS 36.212, section 5.1.3.1: constraint length 7, generators 133, 171 and 165 (octal) for d0, d1 and d2. Bit c_k of the D-bit input gives d_s(k) = XOR over t = 0 to 6 of g_s(t) c_(k-t), indices mod D (tail-biting), where g_s(0) is the most significant of the seven bits of the octal generator. The state before input k is the 6-bit number S = c_(k-1) 2^5 + c_(k-2) 2^4 + ... + c_(k-6). Input b leads from S to S' = b 2^5 + S / 2.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The decoder runs T = D + 2W trellis steps. Step t (t = 0 to T - 1) uses the soft values of trellis step i(t) = (t - W) mod D, so the run covers the last W steps, all D steps, and the first W steps again. All 64 path metrics start at 0.

At each step, state S' has the two predecessors S0 = 2 (S' mod 32) and S1 = S0 + 1, both with input b = S' / 32. The candidates are a_x = M(S_x) + m(coded bits of input b from S_x) for x = 0, 1. The decision is x = 1 when a_1 < a_0, and x = 0 otherwise (ties take the even predecessor). The new metric is the chosen candidate.

Path metrics are 12 bits wide and wrap modulo 4096. Two metrics are compared by the sign (bit 11) of their difference modulo 4096, which is exact because the metrics of one step never spread by more than 6 x 186 = 1,116 and a candidate adds at most 186, so two candidates differ by less than 2,048.

The decision of every state at every step is stored: 64 bits a step, the decisions of states 0 to 31 in one survivor memory and of states 32 to 63 in the other, at address t.

Traceback
~~~~~~~~~

After step T - 1 the best state is the one with the lowest path metric, by the same modulo comparison, and the lowest-numbered among equals. The engine finds it by running six more steps with all branch metrics 0. They act as a tree of modulo comparisons that ends with the best state's metric in state 0, so the walk from state 0 through those six steps arrives at the best end state. The traceback starts from it at step T - 1 and walks back: at step t with state S', the decision x of S' at step t gives the previous state 2 (S' mod 32) + x, and the decoded bit of step t is S' / 32. The bits of steps t = W + D - 1 down to W are the decoded bits c_(D-1) down to c_0. The steps above W + D - 1 are walked without output, and the walk stops after step W.

CRC residue
~~~~~~~~~~~

The decoded bits c_0 to c_(A-1) are the payload and c_A to c_(D-1) the CRC parity masked with the RNTI (3GPP TS 36.212, section 5.3.3.2, generator x^16 + x^12 + x^5 + 1). The residue is the remainder of the polynomial c_0 x^(D-1) + c_1 x^(D-2) + ... + c_(D-1) divided by the generator, as a 16-bit number with the coefficient of x^15 as its most significant bit. For a correct decode it equals the RNTI. The traceback delivers the bits last first, so the engine forms the residue as the sum of c_(D-1-n) (x^n mod g) over n.

Re-encoding and metric
~~~~~~~~~~~~~~~~~~~~~~

The decoded bits are encoded again, tail-biting, to the coded bits d_s(i). For every stream s and step i, with the sign e = +1 when d_s(i) = 0 and -1 when it is 1:

- the correlation is C = sum of e v(s, i),
- the magnitude sum is S = sum of ``|v(s, i)|``,
- the mismatch count is the number of (s, i) with v(s, i) > 0 and d_s(i) = 1, or v(s, i) < 0 and d_s(i) = 0.

The metric is 0 when S = 0 or C <= 0, and otherwise min(1023, floor(1024 C / S)). C never exceeds S, so the metric is the correlation as a fraction of the magnitude sum in units of 1/1024. An all-zero candidate scores 0. S is at most 384 x 512 and fits in 18 bits, and C in 19 bits with its sign.

Result
~~~~~~

The engine returns the descriptor's start CCE, level and size index with the residue, the metric and the mismatch count in one result word (Hutt-BD interface, Result word). Bit 47 is 0 in the frozen design, and the late change sets it for a decoded format 0 (Late change).

Wrap-window length
~~~~~~~~~~~~~~~~~~

W is 32 steps. The reference model decodes noise-free candidates (20 random payloads of every length from 12 to 112 bits) at every level with W = 24, 32, 48 and 64:

.. list-table::
   :header-rows: 1

   * - W
     - Level 1 fails from
     - Levels 2, 4 and 8
   * - 24
     - D = 68
     - Never fail
   * - 32
     - D = 69
     - Never fail
   * - 48
     - D = 70
     - Never fail
   * - 64
     - D = 71
     - Never fail

At level 1 the code rate D / 72 is then 0.94 or more, so a longer window moves the boundary by one step for every 16 steps of window and costs D + 3W of decode time. Among the workload sizes only level 1 at D = 71 and 77 fails, and it fails at every window. W = 32 is kept, and the workload switches level 1 off by its thresholds (below). The failure at a given length is statistical: at D = 68 with W = 24, 43% of the payloads fail.

Validation and reports
----------------------

The validator takes each result and accepts it when both hold:

- the metric is greater than the threshold of its size and level, so a threshold of 1023 switches that level off and an all-zero candidate (metric 0) is never accepted,
- the position lies in the search space of the residue as RNTI, or in the common search space.

For the UE-specific search space (3GPP TS 36.213, Physical layer procedures, section 9.1.1), Y(-1) is the RNTI and Y(k) = 39827 Y(k-1) mod 65537, for k up to the subframe number. With N the bank's CCE count, Q = floor(N / L) and M = 6, 6, 2, 2 candidates at L = 1, 2, 4, 8, the position c lies in the space when (c / L - Y(k)) mod Q < M. The common search space holds levels 4 and 8 only, with Y = 0 and M = 4 and 2, so c lies in it when c / L < M. A position in both spaces is reported once, with ``common`` set.

Every accepted result gives one report word. A real DCI can also be accepted at a lower level inside its own CCEs, because the first 72 L' LLRs of a send at level L are a send at level L' < L: a DCI sent at level 8 on CCEs 8 to 15 is also accepted at level 4 on CCE 8, and, when 3D divides 288, at level 4 on CCE 12 as well. These copies are reported. Their RNTI, size, level and start CCE let software merge them, and the reference model predicts them.

The scheduler walks a bank in the order: enabled sizes by index, then levels 1, 2, 4, 8, then start CCEs 0, L, 2L and so on while c + L <= N. It sends each descriptor to a free engine with a credit, one descriptor a cycle. The bank is released to the ingress when the walk has ended and every dispatched result has been validated, which includes a walk with nothing to dispatch. The summary word of the bank follows its last report.

Settings in the core
--------------------

The core copy of the settings is a 393-bit word. Bit 0 is ``CONTROL.enable``. Size s (0 to 7) occupies the 49 bits from b = 1 + 49 s:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - b
     - ``enable``
   * - b + 7 to b + 1
     - ``length``
   * - b + 8
     - ``format01a``
   * - b + 18 to b + 9
     - Threshold at level 1
   * - b + 28 to b + 19
     - Threshold at level 2
   * - b + 38 to b + 29
     - Threshold at level 4
   * - b + 48 to b + 39
     - Threshold at level 8

Sizes and widths
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Reason
   * - LLR
     - 6 bits signed
     - Equalizer output
   * - Combined value v
     - 10 bits signed
     - 7 repetitions of 32 need 9 bits with sign, one more for margin
   * - Clipped value q
     - 6 bits signed, -31 to 31
     - Symmetric, so 31 - q and 31 + q fit in 6 bits
   * - Branch metric
     - 8 bits
     - 0 to 186
   * - Path metric
     - 12 bits modulo
     - Spread below 1,116 + 186 < 2,048
   * - Trellis step index
     - 8 bits
     - D + 2W <= 128 + 64 = 192 < 256
   * - Magnitude sum S
     - 18 bits
     - 384 values of at most 512
   * - Correlation C
     - 19 bits signed
     - ``|C| <= S``
   * - Metric
     - 10 bits
     - Fraction in 1/1024, saturated at 1023
   * - Mismatch count
     - 9 bits
     - At most 3 x 128 = 384
   * - Search-space Y
     - 17 bits
     - Residues modulo 65537

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - Soft buffer
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 8 at the top
     - Two banks of four. Beat n of a bank is word n / 4 of SRAM n mod 4 of that bank.
   * - Candidate buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1 an engine
     - Word 128 slot + i holds v(0, i) in bits 9:0, v(1, i) in 19:10 and v(2, i) in 29:20 for candidate slot 0 or 1. Port A writes one field a cycle under the bit mask, port B reads.
   * - Survivor memory
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2 an engine
     - Word t holds the decisions of step t, states 0 to 31 in the first and 32 to 63 in the second. Port A writes, port B reads for the traceback.

The SRAMs give read data 5.3 to 5.5 ns after the clock at the slow corner, so every SRAM output is registered next to its pins with no logic in between. Their input hold times reach 1.0 to 1.4 ns at the slow corner. Their clock pins get sharp edges and are clocked ahead of the registers around them, and delay cells (``sg13g2_dlygate4sd3_1``) are budgeted on each switching input where hold is still short. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are inactive. Every SRAM is reached through a wrapper (``hutt_sram_1p``, ``hutt_sram_2p``), which also holds the memory enables low in test mode.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk_core``
     - clock
     - 7.5 ns in ``func``, 40 ns in ``shift``
   * - ``clk_fabric``
     - clock
     - 10 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk_core``
   * - ``func``
     - mode
     - ``test_se`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``test_se`` = 1, ``test_mode`` = 1

The uncertainty is 250 ps for setup and 50 ps for hold, with 5% on-chip variation on cells and nets, early and late. Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners.

The port budgets count from the mean clock arrival at the registers of the level's own layout, each register's arrival taken midway between early and late. The engines and the memories are macros at the top level, so the registers inside them are left out of the top's mean. At each corner the input and output delays refer to the register whose clock arrives nearest that mean (the reference pin). Flat timing refers every port budget to the top level's reference pin, so a budget means the same in both analyses.

The core reset is asserted and released through a two-stage synchronizer, so that ``llr_ready`` and ``rpt_tvalid`` change only on a clock edge and their paths from the reset are timed. The engines get their reset from a register of the top, one cycle after the top's logic. Inside the engine one more register drives the reset tree of its logic, because the pin's 4.5 ns budget leaves too little recovery time across that tree, so the engine's logic leaves reset two cycles after the top's. Most registers of the datapath have no reset, so the tree reaches 430 of the engine's 2,176 registers (431 in the late change). The engine's pin registers take the pin's reset directly, so nothing sent in that cycle is lost. In test mode the top drives the engine pin from the core reset pin and the engine takes its logic reset straight from its pin, so that scan shifting never toggles a reset. The fabric reset is used as it comes, because the system releases it synchronously, and is timed by recovery and removal. Its synchronized copy in the core domain invalidates the core settings copy. The settings bus has no reset, and no settings copy starts while the fabric reset is asserted or at the first ``clk_fabric`` edge after its release, so the bus keeps its value while the core, which sees the reset two ``clk_core`` edges late, may still capture it.

In the released layouts no reset has a tree of its own. The flow buffers every reset net in its repair steps (fanout at most 8, slew, capacitance and hold), so each net is an unbalanced fanout tree of mostly ``sg13g2_buf_1``. Every recovery and removal check passes at both corners. The table gives each net in release 1.2's frozen design, from the flow's timing at the slow and fast corners in ``func``. The register block mend adds one pin at depth 6 to the fabric reset net. The late change's slacks differ from these by at most 0.13 ns. Depth counts the cells between the source and a reset pin.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Reset pins
     - Depth
     - Worst slew at a pin, slow
     - Recovery, slow
     - Removal, fast
   * - ``ahb_hresetn`` to the fabric registers of ``u_regs``
     - 526
     - 3 to 8
     - 0.49 ns
     - +0.48 ns
     - +0.36 ns
   * - Fabric reset synchronizer to the settings handshake
     - 3
     - 2
     - 0.16 ns
     - +5.35 ns
     - +0.48 ns
   * - ``u_core_reset_sync`` to the top's core registers
     - 379
     - 4 to 9
     - 1.32 ns
     - +1.68 ns
     - +0.62 ns
   * - Engine release register to the four engine pins
     - 4 engine pins
     - 1 to 2
     - 1.05 ns
     - +2.22 ns (setup at the pin)
     - +0.82 ns (hold at the pin)
   * - Engine ``rst_core_n`` to the engine's pin registers
     - 5
     - 2
     - 0.50 ns
     - +0.97 ns
     - +0.27 ns
   * - Engine ``reset_release_reg`` to the engine's logic
     - 430
     - 3 to 7
     - 0.40 ns
     - +4.74 ns
     - +0.33 ns

The fabric reset's worst recovery path runs through a ``sg13g2_buf_2`` that drives 0.21 pF from the south edge and then up to six ``sg13g2_buf_1`` in series, which take 3.06 ns of its 3.71 ns, while its shortest branches set removal. The core reset spans the die, 4.1 mm wide, from one synchronizer. Synthesis merged the four engine release registers into one, so one net of 0.61 pF drives all four engine pins with up to 1.05 ns of slew, which the engine's timing views do not see. A later base should build each reset net like a clock tree, balanced in depth with ``sg13g2_buf_4`` or ``sg13g2_buf_8`` stages, so that the late branches speed up and the early ones slow down and both recovery and removal gain. It should also keep one release register per engine, placed at its pin, and give the engine's reset pin a maximum transition in its timing views.

The crossings between the clocks are the settings request and acknowledge (two-stage synchronizers), the settings bus itself (loaded only when a copy starts, so stable from the request until the acknowledge, through a fabric reset too, and qualified by the synchronized request), the Gray-coded status counters (a synchronizer on each bit), the core request for a fresh copy, and the fabric reset into the core. Each is bounded by a maximum delay of one core period, 7.5 ns.

Clock gates (``hutt_clock_gate``, around ``sg13g2_slgcp_1``) stop the path-metric registers of an engine outside the add-compare-select and the settings copies at the top between updates. Their test enable is ``test_se``.

Scan chains hold one clock domain each and at most 600 registers. In functional mode the tester holds the scan pins static, so their budget there is 1 ns, and the wire between the south pins and an engine's chain end gets the rest of the period. In shift mode it is 10 ns. Each engine has six chains on its own ``scan_in`` and ``scan_out`` pins, and the top has ten ``clk_core`` chains and two ``clk_fabric`` chains. No chain ends on the first stage of a synchronizer.

Engine budgets
--------------

Every engine pin is driven by a register and captured by a register, in the engine and in the top, so one set of budgets holds in all four placements. A path from a top register to an engine register has 7.5 - 0.25 = 7.25 ns. It is split at the engine pin: 4.5 ns on the top's side and 2.75 ns inside the engine, and the same the other way. The engine is therefore constrained with input and output delays of 4.5 ns (minimum 0) against its own mean clock arrival, and the top with the engine's timing views. The engine pins face the top's strip, and each engine's port registers at the top are placed under its pins, so the top's side is a wire of about 100 um.

Floorplan
---------

The engine is an upright rectangle, 1 wide to 1.3 high. At 48% utilization the estimate of 16,000 cells (280,000 um2) and three SRAMs (3 x 702.83 x 136.97 = 288,800 um2) gives a core of about 957 by 1,245 um and a die of about 992 by 1,280 um. At RTL freeze the placed netlist with its scan flops and repair buffers needed a die of 1,030 by 1,339 um for 48%. All signal pins lie on the south edge, grouped about its middle, with ``clk_core`` at the centre. The two survivor memories lie above and below the add-compare-select array with their pin edges facing it, and the candidate buffer faces the branch-metric and dematch logic. Control, traceback, the dematch fetch logic and the port registers sit along the south edge next to the pins.

The top is 4,312 by 2,536 um, 1.7 to 1. The four engines stand in a row along the north edge, all in R0, with three channels of at most 50 um between them and no cells in the channels. A strip of about 4,280 by 1,150 um below them holds the top's logic and its eight SRAMs, and carries the data flow from west to east: the ingress at the west end, the two banks in the middle as face-to-face pairs with the fetch network, scheduler and validator between them, the register block and the clock roots at the south edge under the middle. The capture bus runs along the strip from its west pins to its east pins, with its first stage about a third of the way and its second about two thirds, so that no segment is longer than about 1,500 um. The reports leave through the middle channel to their pins on the north edge.

The engine routes signals on Metal1 to Metal5. Its grid is on Metal5 and TopMetal1, and its supply pins are its TopMetal1 straps. The top routes signals up to TopMetal1 outside the engines and has TopMetal2 straps over everything, joined to each engine's TopMetal1. Metal5 straps cross both supply-pin bands of every SRAM (``VDD!`` in the lower 39 to 47 um of the pins, ``VDDARRAY!`` above).

Power
-----

The static IR drop is at most 3% of the supply on each rail, shared as 1.5% in the engine and 1.5% in the top, because the drops of the levels add.

Timing hazards
--------------

- The add-compare-select recursion is a single-cycle loop of add, compare and select through the shuffle between 64 path metrics. Modulo normalization keeps a subtraction out of the loop.
- 64 decisions a cycle go into pins spread over 680 um of each survivor memory's edge. A decision register bank along those pins breaks the path.
- SRAM read data has 2 ns or less before the next edge, and SRAM inputs need up to 1.4 ns of hold at the slow corner.
- The capture bus travels up to about 1,400 um from the west pins to its first stage, and as far from its second stage to the east pins, with 4.25 ns for each. The reports climb about 1,300 um through the middle channel with 3.15 ns.
- The fetch path from the soft buffer to the two outer engines is about 1,600 um long. It is registered at both ends and takes one more register stage in between.

Late change
-----------

After closure, format 0 with transmit antenna selection is added as an engine and validator ECO. The engine sets result bit 47 when the descriptor's ``format01a`` is 1 and the first decoded payload bit c_0 is 0 (format 0). For such a result the validator tests both the residue r (antenna port 0) and r XOR 1 (the port-1 mask removed), each against the threshold and the search spaces. One report is sent when either passes. When only the port-1 test passes, the report carries r XOR 1 with ``port1`` = 1. When both pass, it carries r with ``both`` = 1, and software takes r XOR 1 as the other possible RNTI. A format-0 candidate in the common search space always passes both, because that space takes any RNTI.

Low-power engine revision
-------------------------

The revision ``hutt_engine_lp`` is the late change's engine with its power recovered. Module, macro, outline, pins and power grid stay those of the released engine, so it drops into the released top late change unchanged, and the subsystem with the revision in all four places is ``hutt_bd_lp``. Its function at the pins is the late change's, cycle for cycle, wherever a valid qualifies the data: ``cand_ready``, ``fetch_req_valid`` and ``res_valid`` in every cycle, ``fetch_req_addr`` while ``fetch_req_valid`` is high and ``res_data`` while ``res_valid`` is high. The data pins may differ while their valid is low. The revision's RTL stands in ``rtl_lp/`` for every unit that changes, and the other units come from ``rtl/``.

The breakdown of the released engine's power (``runs/lp_breakdown.rst``) showed where the power went. The clock network took 13.09 mW of 42.28 mW, the flops 12.33 mW, mostly at their clock pins, because 1,415 of the 2,183 flops were clocked in every cycle. The memories took 10.11 mW and the other logic 6.75 mW. The revision therefore gates the clock of every register bank that loads in well under half of the cycles, removes the survivor reads whose data is discarded, and holds datapath registers while their unit is idle.

Clock gates
~~~~~~~~~~~

Every gate is a ``hutt_clock_gate`` (``sg13g2_slgcp_1``) whose test enable is ``test_se``, so every flop shifts in ``shift``. Each enable comes from a register or a short cone behind registers, never from the add-compare-select loop and never straight from a pin. The registers that capture the engine's input pins (descriptor, fetch response, and the valid and ready flags) stay ungated, because a gate clocks ahead of its registers and the enable would have less than the engine's 2.75 ns share. Each register behind a gate keeps its own load condition, so a gate that is enabled more often than needed changes no function. The duty is the fraction of the workload's 305,077 clock edges at which the enable is high (``scripts/bank_duty.py`` with ``--tables`` on the revision's RTL).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Duty
   * - ``u_ctrl.u_descriptor_gate``
     - descriptor queue, slot descriptors, dematch descriptor
     - 97
     - a descriptor captured, or a descriptor taken into a slot
     - 0.9%
   * - ``u_ctrl.u_result_gate``
     - result word
     - 48
     - the decode finishing
     - 0.4%
   * - ``u_dematch.u_setup_gate``
     - candidate sizes and start
     - 55
     - start, or the setup state
     - 0.9%
   * - ``u_dematch.u_issue_walk.u_walk_gate``
     - request walk
     - 80
     - the walk's load, or a request issued while it is valid
     - 11.3%
   * - ``u_dematch.u_response_walk.u_walk_gate``
     - response walk
     - 80
     - the walk's load, or a response while it is valid
     - 11.3%
   * - ``u_dematch.u_aligned_gate``
     - aligned LLRs of a response
     - 48
     - the registered fetch response valid
     - 10.9%
   * - ``u_dematch.g_bank[0]`` to ``[3].u_bank_gate``
     - one combining bank each
     - 80 each
     - setup, the bank's clear, or a response for the bank
     - 4.9% to 6.0%
   * - ``u_candidate_buffer.u_read_gate``
     - read data of the candidate buffer
     - 32
     - a read in the cycle before
     - 73.5%
   * - ``u_decoder.u_candidate_gate``
     - the decode's lengths and slot
     - 32
     - decode start
     - 0.4%
   * - ``u_decoder.u_branch_metric_gate``
     - branch metrics
     - 64
     - a trellis step entering the branch-metric stage
     - 53.2%
   * - ``u_decoder.u_path_metric_gate``
     - path metrics (as released)
     - 768
     - the first step's clear, or a step entering the add-compare-select
     - 53.6%
   * - ``u_decoder.u_decision_gate``
     - decisions ahead of the survivor memories
     - 64
     - a step entering the add-compare-select
     - 53.2%
   * - ``u_decoder.u_survivor_low.u_read_gate``
     - read data of the low survivor memory
     - 32
     - a read of that memory in the cycle before
     - 20.1%
   * - ``u_decoder.u_survivor_high.u_read_gate``
     - read data of the high survivor memory
     - 32
     - a read of that memory in the cycle before
     - 16.6%
   * - ``u_decoder.u_bit_gate``
     - CRC residue, its power of x and the first bit
     - 33
     - decode start, or a decoded bit
     - 23.3%
   * - ``u_decoder.u_reencode.u_score_gate``
     - encoder window, correlation terms and sums
     - 86
     - clear, a decoded bit, a tail shift, a term or an accumulation
     - 26.8%
   * - ``u_decoder.u_reencode.u_divider.u_divide_gate``
     - divider and metric
     - 76
     - divide start, or a division step
     - 2.6%

The three read-data gates and the branch-metric and decision gates run at more than half of the cycles. The read-data registers are gated because they load only after a read, and the branch-metric and decision registers because their gate's enable is the same step valid as the path metrics'. Flop counts are those of the elaborated RTL. The workload runs 1,947 of the 2,303 flops behind gates, at a duty of 30% weighted by flops.

Memory reads
~~~~~~~~~~~~

The read-data register of each memory loads only in the cycle after a read of that memory. The traceback reads only the survivor memory that holds the decision of its current state, where the released engine read both. State bit 5 selects the high memory, and the state shifts left by one bit a step, so the bit that selects the memory of a step is bit 2 of the traceback state three steps earlier, when its read is issued. A walk starts from state 0, so its first reads take the low memory. Over the workload the survivor reads fall from 224,070 to 112,035 (61,314 low and 50,721 high). Every read of the candidate buffer is used, so its reads are unchanged. The write enables of every memory are driven as in the released engine.

Datapath registers
~~~~~~~~~~~~~~~~~~

The decisions, the aligned LLRs, the candidate buffer's write address, data and mask, and the decoded bit load only when their unit has a new value, so the cones behind them hold still while the unit is idle.

Reset
~~~~~

The reset reaches only the control state: state machines, valid, busy and pending flags, counters and pointers that steer control, and credits. The descriptor fields, the result word, the memory addresses whose use a valid qualifies and the candidate sizes have no reset. The four-state reset check (``scripts/reset_xcheck.py hutt_engine_lp``) starts every register unknown, resets the engine, runs 14 candidates with a reset in mid-traffic while results are outstanding, drives unknown data whenever no valid is high, and finds no unknown at a control output, any of the 79 registers with a reset, the enable of any clock gate, or the enables, addresses and written bits of the memories. The release register beside the pin and the test-mode bypass from the pin stay as released.

The release register drives the reset through the test-mode bypass into a buffer tree of equal depth, four buffers after the bypass to every one of the 245 reset pins, built by the flow rather than left to repair. At slow the worst slew at a reset pin is 0.298 ns and recovery keeps +5.24 ns, and at fast removal keeps +0.39 ns. Counted the same way, release 1.1 reached 430 pins at depths 1 to 6, with 0.413 ns, +4.72 ns and +0.32 ns (the table above counts from the release register). The reset of the engine's pin registers still comes straight from ``rst_core_n``, and its recovery at slow is +0.158 ns, where release 1.1 kept +0.964 ns, because the flow's hold repair put a delay cell on that net.

Clock tree and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate sits at the root of its own subtree, fed from the trunk, and its leaves are ``sg13g2_buf_4`` with at most eight sinks. The top's clock tree was balanced against the released engine, so the revision keeps the released mean insertion delay within 0.05 ns, at the registers and at the memory clock pins, at the slow and the fast corner. The flow's last step fails otherwise (``scripts/clock_insertion.tcl``). The memory clock pins are still clocked ahead of the registers around them, as design review finding R11 asks.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival
     - Released, slow
     - Revision, slow
     - Released, fast
     - Revision, fast
   * - Registers
     - 1.811 ns
     - 1.843 ns
     - 0.799 ns
     - 0.823 ns
   * - Memory clock pins
     - 0.843 ns
     - 0.809 ns
     - 0.366 ns
     - 0.380 ns

Power
~~~~~

On the engine's workload run (``+test=workload``, 2,288,073.75 ns, ``func`` at the typical corner) the revision draws 26.81 mW, against 42.28 mW for the late change's engine, the locked goal of 35.9 mW and the project's own target of 34.0 mW. The subsystem with four revised engines draws 170.36 mW on the top's workload run, against 232.40 mW and the goal of 208.1 mW. Both runs keep their length, so the energy falls by as much.

.. list-table::
   :header-rows: 1

   * - Group
     - Late change's engine (mW)
     - Revision (mW)
   * - Clock network
     - 13.09
     - 3.93
   * - Flops
     - 12.33
     - 7.60
   * - Other logic
     - 6.75
     - 6.43
   * - Memories
     - 10.11
     - 8.85
   * - Total
     - 42.28
     - 26.81

The figures by unit stand in the run record of the revision.

Second base of the subsystem
----------------------------

The second base ``hutt_bd2`` is the subsystem built afresh as the base of the next tape-out. It is a configuration of the level ``hutt_bd`` (module ``hutt_bd``, same ports), with the late change in its RTL and the low-power revision's present layout, with its antenna diode stage, in all four engine places: its GDS and its final views, the same as ``hutt_bd_lp``'s. The base's layout stages up to the register block mend are built on the revision's views from before its diode stage, and the diode stage and every later one on its final views. The outline (4,312 by 2,536 um), the pin names, positions and layers, the engine placements and the power grid are those of the released top, so chip integration swaps the views and changes nothing else. Release 1.2's six configurations stay as they are.

The subsystem of release 1.2, ``hutt_bd_lp``, is the frozen top of release 1.0 with the late change made on its routed database. Its reset nets are the repair's fanout trees, its ``clk_core`` registers arrive over a wide spread, and the late change's hold keeps +0.008 ns. Measured by the project's own clock and reset reports on that layout (``scripts/top_clock_report.tcl`` and ``scripts/top_reset_report.tcl``, run ``bd2-ref-1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk_core`` mean arrival at the top's 4,644 registers
     - 3.257 ns
     - 1.429 ns
   * - ``clk_core`` mean arrival at the 416 registers on port paths
     - 3.264 ns
     - 1.427 ns
   * - ``clk_fabric`` mean arrival at the top's 925 registers (534 on port paths)
     - 1.409 ns (1.400 ns)
     - 0.597 ns (0.586 ns)
   * - ``clk_core`` spread over the registers and the eight soft-buffer memory clock pins
     - 1.120 ns
     - 0.667 ns
   * - Engine clock pins, and the engine's registers against the top's mean
     - 1.226 to 1.547 ns, -0.191 to +0.130 ns
     - 0.552 to 0.672 ns, -0.056 to +0.064 ns
   * - Fabric reset: pins, depth, worst slew, recovery
     - 526 pins at depths 1 to 8, 0.498 ns, +0.506 ns
     - removal +0.352 ns
   * - Core reset: pins, depth, worst slew
     - 381 pins at depths 2 to 7, 0.913 ns
     - removal +0.600 ns
   * - Engine reset pins, from one merged release register
     - 1.051 ns of slew
     - hold at the pins +0.904 ns

RTL
~~~

The second base takes the released RTL of ``rtl/`` with two files of its own in ``rtl_bd2/``. The validator has the late change folded into its source, so it reads without a patch. The engine port keeps each engine's reset release register apart in synthesis, so that each engine's reset pin has a register of its own, which the flow places under that pin. The ports behave as the late change's top does, and every report leaves in the same cycle with the same content.

Floorplan
~~~~~~~~~

The strip keeps the released data flow, memories and regions. The three gaps between the memory columns, 60 um wide across both rows, are kept free of logic by soft placement blockages, so that the clock and reset trunks cross the rows there without a detour and no register sits between two memories. Each engine's release register stands under that engine's ``rst_core_n`` pin.

Clock trees
~~~~~~~~~~~

Each clock runs a trunk of ``sg13g2_buf_16`` from its pin on the south edge north through the middle gap of the memory rows. The ``clk_core`` trunk ends at the root under the middle of the strip, between the rows. There the engines' branch leaves first, and the rest passes a padding chain to the register root. The register root feeds one tree for each band of registers (south of, between and north of the memory rows), so that no branch crosses a memory row, an entry buffer for each of the two clock gates, and the memories' branch. The ``clk_fabric`` trunk turns east above the memory rows to the middle of the register block, where a tree reaches the ungated fabric registers. The bus gate takes its clock from ahead of the fabric trunk's last buffer, whose delay its own replaces.

Every branch is a tree of equal depth built by the flow from the registers' places: each leaf, a ``sg13g2_buf_4``, drives at most eight registers within 120 um, width and height together, and each level above groups at most eight of the level below by halving the longer side of their spread. Branches longer than 450 um get ``sg13g2_buf_16`` repeaters. Each gate's subtree has its root beside the gate, which stands at the middle of its registers. The engines' four clock pins hang on a tree of their own with repeaters every 600 um, and the eight memory clock pins on a tree that pairs the two memories of each column.

The tree keeps the released insertion delay at the top's registers, because chip integration has balanced its clock to it and the port budgets count from it. The targets are ``hutt_bd_lp``'s means above: 3.257 ns (slow) and 1.429 ns (fast) for ``clk_core`` and 1.409 ns and 0.597 ns for ``clk_fabric``. The means at the registers on port paths lie within 0.01 ns of these, so one target serves both. The engines' registers must arrive at the top's mean within 0.10 ns, because the engine budgets count from the engine's mean arrival. The tree is built on the revision's views from before its diode stage, where its own insertion at its registers is 1.840 ns at slow and 0.821 ns at fast, so the engines' clock pins are aimed at 3.257 - 1.840 = 1.417 ns at slow and 1.429 - 0.821 = 0.608 ns at fast. In its final layout, with the diodes, the revision's insertion is 1.843 and 0.823 ns, 0.003 and 0.002 ns later, well within the 0.10 ns. The soft-buffer memories are clocked 0.05 ns ahead of the registers' mean at slow, so that their read data, which leaves about 2 ns after the clock, gains a little time, while the registers and memory pins together stay within the spread of 0.35 ns.

The flow balances the tree on global routes, whose estimates come closer to the extraction than the placement's, in four rounds. Each round delays every subtree of at most 320 registers and each gate to the latest group by delay cells ahead of its entry, ``sg13g2_dlygate4sd3_1`` for coarse steps and ``sg13g2_buf_4`` for fine ones, and chooses the padding of each clock and the engines' branch that brings the means nearest their targets at slow and fast together, the worse corner counted. A delay gate's delay at slow is about 2.2 times its delay at fast and a buffer's about 1.9 times, so the mix of the two sets the two corners apart. The global routes still read the clock later than the extraction, so the targets there are the released means plus what a routed trial measured between the two (``runs/bd2.rst``). Once the base is routed and extracted, a trim stage sets every chain anew from the extraction, with the same aims, and routes the changed nets again.

Reset trees
~~~~~~~~~~~

Each reset net is built like a clock tree, in equal depth from its root, with ``sg13g2_buf_4`` leaves of at most eight pins within 120 um, ``sg13g2_buf_8`` branches and a ``sg13g2_buf_8`` root and trunk:

- The fabric reset from the ``ahb_hresetn`` pin, with no register, because the system releases it synchronously and the first transfer after it must be accepted (design review findings R7 and B5). The test-mode bypass is not needed, because the pin itself is controlled in test. Its recovery is timed from the pin's input delay, so the tree and the recovery time share 10 - 5.0 - 0.25 = 4.75 ns, and the plan keeps +1.0 ns of it. The core's synchronizer of the fabric reset takes it behind the trunk buffer, so the pin drives that buffer alone.
- The core reset from the test-mode bypass behind its synchronizer, to the top's core registers and the four release registers.
- Each engine's reset pin from its own release register through its test-mode bypass and a ``sg13g2_buf_4`` beside the pin. The register, the bypass and the inverter between them stand under the pin, and the register's and the inverter's other loads, which synthesis takes into the scheduler's logic, hang on a buffer of their own, so the pin's path has almost no wire. The flow sizes the net's least delay at fast from the engine's hold arc at ``rst_core_n`` (0.249 ns after the engine's clock pin) and the planned arrivals: 0.249 + 0.608 + 0.05 (hold uncertainty) + 0.15 (margin) - 1.429 = -0.372 ns before the release register's clock-to-output, so the net needs no delay stage beyond the buffer at the pin. Flat timing checks the removal at the engine's registers.

Repair leaves the reset trees alone until hold repair, which may add delay cells where flat timing needs them. The test-mode bypass of every reset stays as released.

Targets
~~~~~~~

These are the project's own targets. The locked limits hold the statement of work's targets, the outline and the power bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hutt_bd_lp``, release 1.2
     - Second base
   * - Setup at slow, ``func``, paths with at least one end in the top (sign-off and flat timing)
     - +0.061 ns
     - at least +0.10 ns
   * - Hold at fast, both modes, paths with at least one end in the top (sign-off and flat timing)
     - +0.008 ns
     - at least +0.05 ns
   * - Paths with both ends in one engine (flat timing)
     - +0.069 / +0.049 ns
     - the revision's own, at least 0
   * - Mean ``clk_core`` and ``clk_fabric`` arrival at the top's registers, slow and fast
     - the values above
     - within 0.05 ns of them
   * - Spread of ``clk_core`` at the top's registers and memory clock pins, slow
     - 1.120 ns
     - at most 0.35 ns
   * - Engine registers against the top's mean, slow and fast
     - -0.191 to +0.130 ns
     - within 0.10 ns
   * - Recovery at slow and removal at fast, every reset pin of the top
     - +0.506 and +0.352 ns at worst
     - at least +1.0 and +0.10 ns
   * - Hold or removal at each engine's reset release register, fast, both modes (flat timing)
     - in flat timing
     - at least +0.10 ns
   * - Slew at every reset pin and engine reset pin, slow
     - up to 1.051 ns
     - at most 0.5 ns
   * - Load and slew of every pin against its limit, every mode and corner
     - up to 99.9% (kept pins)
     - at most 95%
   * - Power on the top's workload run, four engines counted
     - 170.35 mW
     - at most 173.7 mW
   * - Workload: subframe cycles, decodes, run length
     - 76,659, 1,320, 2,576,470 ns
     - at most 133,000, at least 1,320, within 0.5%
   * - Port arcs of the timing views
     - ``hutt_bd_lp``'s
     - each within 0.05 ns, or better

A setup or hold constraint of a view is better when it is lower. A clock-to-output delay is better when it is lower at slow, where the receiver's setup binds, and higher at fast, where its hold binds. The differences are listed, with their causes, in the run record of the second base.
