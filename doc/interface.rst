Hutt-BD interface
=================

Hutt-BD is seen from outside through four interfaces on the core clock (the LLR stream, the reports, and the two halves of the capture bus), one register port on the fabric clock, and the clock, reset and test pins. The engine ``hutt_engine`` has interfaces of its own towards the top, which are specified here too because the engine is hardened separately. Every number that a testbench needs is given in this document or in the specification, once.

Top ports
---------

All signals are active high unless the name ends in ``_n`` or is ``ahb_hresetn``. Budgets are the external input and output delays of the specification's targets, measured against the mean clock arrival at the top's own registers (Hutt-BD specification, Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - Core clock, 133 MHz in functional mode, 25 MHz in scan shift
   * - ``clk_fabric``
     - in
     - 1
     - 
     - south
     - Fabric clock for the registers, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``test_se``
     - in
     - 1
     - static
     - south
     - Scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 36
     - both
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - both
     - south
     - Scan chain outputs
   * - ``llr_valid``
     - in
     - 1
     - core
     - west
     - LLR beat valid
   * - ``llr_ready``
     - out
     - 1
     - core
     - west
     - Hutt-BD accepts the beat
   * - ``llr_data``
     - in
     - 48
     - core
     - west
     - Eight 6-bit LLRs
   * - ``llr_last``
     - in
     - 1
     - core
     - west
     - Last beat of the subframe's control region
   * - ``llr_subframe``
     - in
     - 4
     - core
     - west
     - Subframe number 0 to 9, sampled with ``llr_last``
   * - ``rpt_tvalid``
     - out
     - 1
     - core
     - north
     - AXI4-Stream valid
   * - ``rpt_tready``
     - in
     - 1
     - core
     - north
     - AXI4-Stream ready
   * - ``rpt_tdata``
     - out
     - 64
     - core
     - north
     - Report or summary word
   * - ``rpt_tlast``
     - out
     - 1
     - core
     - north
     - Marks the summary word that closes a subframe
   * - ``cap_in_valid``
     - in
     - 1
     - core
     - west
     - Capture bus valid
   * - ``cap_in_tag``
     - in
     - 4
     - core
     - west
     - Capture bus tag
   * - ``cap_in_data``
     - in
     - 128
     - core
     - west
     - Capture bus data
   * - ``cap_out_valid``, ``cap_out_tag``, ``cap_out_data``
     - out
     - 1, 4, 128
     - core
     - east
     - The capture bus, two ``clk_core`` cycles later
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - south
     - AHB-Lite reset, active low, released synchronously to ``clk_fabric``
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - fabric
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - fabric
     - south
     - AHB-Lite slave outputs

Scan chains
~~~~~~~~~~~

``scan_in[6e+i]`` and ``scan_out[6e+i]`` carry chain ``i`` (0 to 5) of engine ``e`` (0 to 3). Bits 24 to 33 are the ten chains of the top's own ``clk_core`` registers and bits 34 and 35 the two chains of its ``clk_fabric`` registers. A chain holds registers of one clock domain and at most 600 of them. In shift mode (``test_se`` = 1, ``test_mode`` = 1) both clocks run at 25 MHz. In test mode the internal core reset is taken straight from ``rst_core_n``, so a scan test controls it, and every SRAM is disabled, so that shifting never writes a memory.

The chains of an engine differ between the engine designs, because their register counts differ:

.. list-table::
   :header-rows: 1

   * - Engine
     - Registers
     - Chains 0 to 4
     - Chain 5
   * - Frozen design
     - 2,176
     - 363 each
     - 361
   * - Late change
     - 2,183
     - 366, 367, 363, 363 and 363
     - 361
   * - Low-power revision (``hutt_engine_lp``)
     - 2,187
     - 365 each
     - 362

The top's own chains differ too. The second base (``hutt_bd2``) balances its ``clk_core`` chains, which hold three more registers than the late change's, because each engine has a reset release register of its own:

.. list-table::
   :header-rows: 1

   * - Top
     - Chains 24 to 33 (``clk_core``)
     - Chains 34 and 35 (``clk_fabric``)
   * - Frozen design
     - 450 each, 444 in chain 33
     - 464 and 462
   * - Late change, and the subsystem with the low-power revision
     - 450, 450, 450, 450, 559, 456, 454, 478, 453 and 444
     - 464 and 462
   * - Second base
     - 465 each, 462 in chain 33
     - 463 and 463

In the low-power revision most registers are clocked through clock gates. In ``shift`` the gates' test enable (``test_se`` = 1) holds every gate open, so every chain shifts on every ``clk_core`` edge as in the other designs.

LLR stream
----------

A beat is transferred on each rising ``clk_core`` edge at which ``llr_valid`` and ``llr_ready`` are both high. ``llr_valid`` may be low between beats for any number of cycles. A beat that has not been transferred may be changed or withdrawn. LLR ``n`` of a beat lies in ``llr_data[6n+5:6n]`` as a two's complement number, where a positive value means that the coded bit is more likely 0. The beats of one subframe are the control region in CCE order, nine beats (72 LLRs) for each CCE. A subframe ends with the beat that has ``llr_last`` high, and ``llr_subframe`` is sampled with that beat.

The number of CCEs of a subframe is the number of beats divided by nine and rounded down, at most 113. Beats beyond the ninth of an incomplete CCE are stored and never read. Beats beyond 1,024 in one subframe are discarded, and the subframe still ends at its ``llr_last``.

``llr_ready`` is high while the fill bank has room, and it is low for the whole of a core reset and until the reset release has passed the core reset synchronizer. It falls when both banks are full or waiting, which happens only when the engines or the report consumer fall behind.

After every core reset the ingress discards beats up to and including the next beat with ``llr_last``, because a subframe that was cut by the reset cannot be framed again. Beats are accepted and dropped meanwhile, so the stream does not stall.

Reports
-------

The report master follows AXI4-Stream. ``rpt_tdata`` and ``rpt_tlast`` are held while ``rpt_tvalid`` is high and ``rpt_tready`` low. Each subframe gives zero or more report words and then one summary word with ``rpt_tlast`` high, in the order in which subframes were received. The order of report words within a subframe is free, because the engines finish out of order. The report queue holds eight words behind the output register. No report is dropped. A consumer that holds ``rpt_tready`` low fills the report queue, stops the engines, and finally stops the LLR stream.

Report word (``rpt_tlast`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``rnti``
     - CRC residue of the candidate, the RNTI that the DCI was sent to
   * - 22:16
     - ``cce``
     - Start CCE, 0 to 112
   * - 24:23
     - ``level``
     - Aggregation level as log2 L (0 for L = 1 to 3 for L = 8)
   * - 27:25
     - ``size``
     - Index of the payload size in the size table, 0 to 7
   * - 37:28
     - ``metric``
     - Correlation metric, 0 to 1023 (the specification defines it)
   * - 41:38
     - ``subframe``
     - Subframe number of the subframe, as sampled with ``llr_last``
   * - 42
     - ``common``
     - 1 when the position lies in the common search space
   * - 43
     - ``port1``
     - 1 when a format 0 passed only with the antenna-port-1 mask, and ``rnti`` then holds the residue XOR 1. Always 0 in the frozen design, which lacks the late change
   * - 44
     - ``both``
     - 1 when a format 0 passed with both masks, and ``rnti`` then holds the residue. Always 0 in the frozen design
   * - 53:45
     - ``mismatches``
     - Coded positions whose soft value disagrees with the re-encoded bit, 0 to 384
   * - 61:54
     - ``sequence``
     - Subframe sequence number, counted modulo 256 from 0 after a core reset. The first subframe after the aborted word has sequence 0 too.
   * - 62
     - 
     - 0
   * - 63
     - 
     - 0, a report

Summary word (``rpt_tlast`` = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``reports``
     - Number of report words of this subframe
   * - 26:16
     - ``decodes``
     - Number of candidates decoded for this subframe, 0 to 1,688
   * - 33:27
     - ``cces``
     - Number of CCEs of this subframe, 0 to 113
   * - 37:34
     - 
     - 0
   * - 41:38
     - ``subframe``
     - Subframe number
   * - 53:42
     - 
     - 0
   * - 61:54
     - ``sequence``
     - Subframe sequence number
   * - 62
     - ``aborted``
     - 1 on the word that a core reset sends, 0 otherwise
   * - 63
     - 
     - 1, a summary

An empty subframe (no complete CCE, every size disabled, or decoding disabled) still gives its summary word with ``reports`` and ``decodes`` at 0.

The largest subframe (113 CCEs, eight sizes) gives 8 x (113 + 56 + 28 + 14) = 1,688 decodes, which the 11-bit ``decodes`` field holds.

After every core reset, and before any report of a later subframe, Hutt-BD sends one summary word with ``aborted`` = 1, ``sequence`` = 0 and every other field 0. A consumer that was not reset discards the report words received since the last summary word, because they belong to a subframe that the reset cut short and whose summary was lost. The aborted word also closes a packet that a consumer had already started.

Capture bus
-----------

``cap_out_valid``, ``cap_out_tag`` and ``cap_out_data`` equal ``cap_in_valid``, ``cap_in_tag`` and ``cap_in_data`` of exactly two ``clk_core`` edges earlier. The bus has no handshake. A core reset clears both stages of ``valid``, so ``cap_out_valid`` is 0 in reset and in the two cycles after it. The data stages are not reset.

Register port
-------------

The register block is an AHB-Lite slave on ``clk_fabric`` with a 12-bit address. Every register is 32 bits wide and word aligned. A transfer with ``ahb_hsize`` other than word (2), or to an address outside the map, gets the two-cycle ERROR response and has no effect. Reserved bits read 0 and ignore writes.

A write to the size table or to ``CONTROL`` while an earlier update is still crossing to the core is held with ``ahb_hreadyout`` low until that crossing has completed, then written, and a new crossing starts. A settings write whose data phase directly follows that of another settings write is not held. It is written at once and joins the copy of the earlier write, which starts only after it. A read is never held, and neither is a transfer that gets the ERROR response. In the first cycle after ``ahb_hresetn`` rises a transfer is accepted as usual.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [0] ``enable``: the scheduler dispatches candidates. With 0 every subframe is empty.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``busy``: a settings update is crossing to the core
   * - 0x008
     - ``SUBFRAMES``
     - RO
     - 0
     - [15:0] summary words sent since the last core reset, aborted ones included
   * - 0x00C
     - ``REPORTS``
     - RO
     - 0
     - [15:0] report words sent since the last core reset
   * - 0x040 + 16 s
     - ``SIZE`` s (s = 0 to 7)
     - RW
     - 0
     - [0] ``enable``, [14:8] ``length`` (payload bits A, 12 to 112), [16] ``format01a``
   * - 0x044 + 16 s
     - ``THRESHOLD_LOW`` s
     - RW
     - 0
     - [9:0] threshold at level 1, [25:16] threshold at level 2
   * - 0x048 + 16 s
     - ``THRESHOLD_HIGH`` s
     - RW
     - 0
     - [9:0] threshold at level 4, [25:16] threshold at level 8

A word access to an address that is not word aligned gets the ERROR response. A write to ``STATUS``, ``SUBFRAMES`` or ``REPORTS`` is answered OKAY and ignored, and an HTRANS of BUSY is treated as IDLE. ``STATUS.busy`` also reads 1 while the copy that follows a fabric reset, or that the core asks for after a core reset, crosses.

A size whose ``length`` lies outside 12 to 112 is skipped as if disabled. ``format01a`` marks the size of formats 0 and 1A. It has no effect in the frozen design, and with the late change it lets the validator test format 0 with both antenna-port masks. ``SUBFRAMES`` and ``REPORTS`` count in the core domain and are read through Gray-coded synchronizers, so a read returns a value that the counter held within the four ``clk_fabric`` cycles before its data phase ends. After a fabric reset alone they return the core's counts again within four cycles. A core reset clears the counts in one step, so a read within four ``clk_fabric`` cycles of it can return a mixture of the old and the cleared count.

Settings crossing
~~~~~~~~~~~~~~~~~

The settings (``CONTROL`` and the size table) are copied to the core by a four-phase request and acknowledge handshake. The fabric side loads the settings onto the crossing bus only when it starts a copy and raises the request, and holds them stable until it has seen the acknowledge. No copy starts while ``ahb_hresetn`` is low or at the first ``clk_fabric`` edge after it rises, so the bus also stays stable through a fabric reset, while the core, which sees that reset through a synchronizer, may still capture it. A copy starts after every write to those registers, after every fabric reset, and whenever the core asks for one. The core asks while its copy is not valid, that is after a core reset and after a fabric reset. The core copy is valid again at most 8 ``clk_fabric`` cycles plus 8 ``clk_core`` cycles after both resets have ended, or after a settings write. For settings writes whose data phases follow each other directly, the bound counts from the last of them.

A bank is handed to the scheduler only while the core copy is valid, and the scheduler takes its own copy at that moment and keeps it for the whole bank. A settings update during a subframe therefore applies from the next bank handed over. The core copy takes a write at some point between the end of the write's data phase and the fall of ``STATUS.busy`` that follows it, so a bank handed over in that time gets the old or the new settings, and which one is free. Either way the bank gets one set of settings whole, never a mixture.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 rising ``clk_core`` edges
     - Asserted and released through a two-stage synchronizer on ``clk_core`` (in test mode, straight from the pin). Clears every core register: the banks are free, engines idle, the report queue empty, the capture pipe's ``valid`` 0, counters 0, the core settings copy invalid. ``llr_ready`` and ``rpt_tvalid`` fall at the second ``clk_core`` edge after the pin falls, stay low through the second edge after it rises and rise at the third, ``rpt_tvalid`` with the aborted summary word. Afterwards the core asks for a fresh settings copy, the ingress discards up to the next ``llr_last``, and the aborted summary word is sent. The settings handshake runs on through a core reset, so a write is never held longer than one crossing.
   * - ``ahb_hresetn``
     - 3 ``clk_fabric`` cycles
     - Asserted asynchronously and released synchronously by the system. Returns every register to its reset value. The core sees it through a synchronizer, marks its copy invalid, and waits for the fresh copy, which the fabric side starts on the second ``clk_fabric`` edge after the release. A settings write whose data phase ends on that edge is carried by that copy, which then starts after the write. No bank is handed over meanwhile. Decoding of the current bank goes on with its own copy. A bank handed over in the first three ``clk_core`` cycles after ``ahb_hresetn`` falls, before the core has seen the reset, gets either the settings of before the reset or the reset values (an empty subframe), and which one is free.

Both resets can be asserted in any order and at any time, including during a transfer across the clocks, and each reset alone leaves the other domain running. A settings copy that a reset interrupts is started again from the beginning.

``clk_core`` must run while ``rst_core_n`` is low, in test mode too. In functional mode the synchronizer sees no pulse without clock edges. In test mode the pin resets the core directly, and a pulse without a rising edge inside it leaves registers that are loaded rather than reset (the engine ports' credit returns, for one) at their old values, so the state after it is not defined.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two or more engines read one soft-buffer SRAM in one cycle
     - A round-robin arbiter for each SRAM grants one. The others wait, and each engine's own requests stay in order.
   * - A write to ``CONTROL`` or the size table while a settings copy crosses
     - The write waits with ``ahb_hreadyout`` low until the copy has completed, then starts a new copy. A write whose data phase directly follows that of another settings write is not held and joins that write's copy.
   * - A bank handed over while a settings update crosses
     - The handover waits until the core copy is valid, so the bank gets either the old or the new settings whole. Which one is free.
   * - The report queue is full
     - Results wait in the engines, engines stop taking candidates, banks stay busy, and ``llr_ready`` falls when no bank is free.
   * - Two engines return results in one cycle
     - Both are kept. Their report order is free.
   * - A core reset while a subframe is being decoded
     - The subframe is dropped and an aborted summary word follows after the reset.

Engine ports
------------

Every engine signal is driven by a register and captured by a register on both sides of the boundary. A valid signal transfers one item on every edge at which it is high, without a ready in the same cycle. Each channel with back-pressure uses credits. The sender holds a number of credits after reset, spends one on each transfer and regains one for each cycle in which the receiver's ``ready`` is high. ``ready`` is a one-cycle pulse for each entry that the receiver frees. The sender never sends without a credit, so the receiver never loses an item, whatever the number of register stages between them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Reset, active low, released synchronously by the top
   * - ``test_se``, ``test_mode``
     - in
     - 1, 1
     - Scan enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - Scan chains 0 to 5
   * - ``cand_valid``
     - in
     - 1
     - A candidate descriptor
   * - ``cand_data``
     - in
     - 20
     - Descriptor, below
   * - ``cand_ready``
     - out
     - 1
     - Credit return. The top holds 2 credits after reset.
   * - ``fetch_req_valid``
     - out
     - 1
     - A read request for one beat of the decode bank
   * - ``fetch_req_addr``
     - out
     - 10
     - Beat index in the bank, 0 to 1,023
   * - ``fetch_req_ready``
     - in
     - 1
     - Credit return. The engine holds 4 credits after reset.
   * - ``fetch_rsp_valid``
     - in
     - 1
     - Response, in request order
   * - ``fetch_rsp_data``
     - in
     - 48
     - The beat
   * - ``res_valid``
     - out
     - 1
     - A result
   * - ``res_data``
     - out
     - 48
     - Result word, below
   * - ``res_ready``
     - in
     - 1
     - Credit return. The engine holds 2 credits after reset.

Responses have no back-pressure: the engine accepts one on every cycle. The top returns the responses of one engine in the order of its requests, and the latency from request to response is not fixed.

The engine requests the beats of a candidate in a fixed order, the fetch walk (the specification, Candidate LLRs), and counts its responses along the same walk. A response that no request asked for is an error of the top, which the engine cannot tell from an answer. It takes it as the next beat of the walk of the candidate that it is dematching, so that candidate's residue, metric and mismatches are undefined. The dematch still ends when the walk has had one response for each of its beats, and the engine never requests the beats that it had not yet requested by then. The result keeps the descriptor's ``cce``, ``level`` and ``size``, results stay in descriptor order, one for each descriptor, and a descriptor sent after the top has answered every request and returned every credit is decoded correctly.

Descriptor (``cand_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``cce``
     - Start CCE c, a multiple of L
   * - 8:7
     - ``level``
     - log2 L
   * - 11:9
     - ``size``
     - Size index, returned in the result
   * - 18:12
     - ``length``
     - Payload bits A, 0 to 112
   * - 19
     - ``format01a``
     - The size of formats 0 and 1A. Unused in the frozen design

Result word (``res_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``cce``
     - From the descriptor
   * - 8:7
     - ``level``
     - From the descriptor
   * - 11:9
     - ``size``
     - From the descriptor
   * - 27:12
     - ``residue``
     - CRC residue, the candidate RNTI
   * - 37:28
     - ``metric``
     - Correlation metric, 0 to 1023
   * - 46:38
     - ``mismatches``
     - 0 to 384
   * - 47
     - ``format0``
     - 1 when the descriptor's ``format01a`` is 1 and the first decoded payload bit c_0 is 0 (format 0). Always 0 in the frozen design

The top sends lengths of 12 to 112 only, because it skips every size outside that range. The engine decodes every length from 0 to 112 by the rules of the specification, so a payload shorter than 12 bits (D = 16 to 27) is decoded and scored like any other. A length above 112 does not fit the candidate buffer, and the engine's behaviour for it is undefined.

The engine takes descriptors in order and returns results in the same order. It starts the dematch of a descriptor as soon as a candidate-buffer slot is free, so it works on two candidates at once.
