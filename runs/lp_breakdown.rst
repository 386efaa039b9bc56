Power breakdown of the released engine late change (lp-breakdown-1)
====================================================================

The engine late change of release 1.1 draws 42.28 mW on its workload run. Almost a third of that goes into the clock network, which is 543 ``sg13g2_buf_16`` buffers. The flops take another 12.33 mW, most of it at their clock pins, because 1,415 of the 2,183 flops are clocked in every cycle whatever they hold. The three two-port memories take 10.11 mW and the other logic 6.75 mW. This record splits the figure by unit and by register bank, counts how often each bank loads a new value over the workload, and estimates what each planned change of the low-power revision can recover. No RTL was changed for it.

The run
-------

Every figure comes from the sign-off run of ``hutt_engine_eco`` in ``make-signoff-5`` (release 1.1, SIGNOFF PASS), whose outputs are in ``build/signoff/hutt_engine_eco``. Its power check ran the workload of the bench (``+test=workload``) on the final netlist and reported, for mode ``func`` at ``typ_1p20V_25C`` over the whole run:

.. code-block:: text

    power_mw            42.28216455661023
    workload_ns         2288073.75
    workload_energy_nj  96744.71081516026

The run lasted 2,288,073.75 ns, in which the bench counts 305,077 clock cycles of 7.5 ns, and used 96,744.7 nJ. The netlist is ``build/eco/hutt_engine/6_final.v``, whose 74,718 instances are exactly those of the instance table of the run (``power/instances.tsv``), each of the same cell. The script checks this before it reads a figure.

Power by group
--------------

The groups are those of sign-off. The script forms them again from the instance table as the power tool does (memories, then every cell whose outputs are all clock nets, then flops, then the rest) and fails if any group or the total is more than 0.1% of the total away from the sign-off figure. All agree to the last digit shown. Leakage is part of each group, not a group of its own.

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off (mW)
     - Instance table (mW)
   * - clock
     - 13.089
     - 13.089
   * - sequential
     - 12.333
     - 12.333
   * - combinational
     - 6.751
     - 6.751
   * - macro
     - 10.109
     - 10.109
   * - leakage (within the groups above)
     - 0.0055
     - 0.0055
   * - total
     - 42.282
     - 42.282

Power by unit
-------------

A flop or a memory belongs to the unit of its instance name, by the longest matching prefix, and a flop at the top level belongs to the pins. A cell whose outputs are all clock nets (the buffers, the clock gate and the memories' clock buffers) belongs to the clock network. Every other cell takes the unit of the functional pins that its output reaches through the fewest cells: flop data pins, memory inputs, the enable of the clock gate and the output ports. Where the nearest pins belong to several units, the unit with the most of them wins, and a tie goes to the unit listed first. A cell that reaches only scan and reset pins (``SCD``, ``SCE``, ``RESET_B``) belongs to other, as do the tie cells at the registers' resets and the fill and antenna cells. So the adders and muxes in front of the dematch bank count for ``u_dematch``, the add-compare-select cones for the path metrics, and the buffers between ``u_dematch`` and the data pins of the candidate buffer for the memory.

The other cells of a unit include its memories. The sum over the units is 42.2822 mW, the same as the total. The script prints both and fails if they differ by more than 0.1%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - In flops (mW)
     - Other cells (mW)
     - Total (mW)
     - Share (%)
   * - hutt_engine pin registers and port buffers
     - 73
     - 0.670
     - 0.580
     - 1.250
     - 3.0
   * - u_ctrl
     - 172
     - 0.828
     - 0.003
     - 0.831
     - 2.0
   * - u_dematch
     - 519
     - 3.060
     - 1.656
     - 4.717
     - 11.2
   * - u_dematch.u_issue_walk
     - 72
     - 0.355
     - 0.029
     - 0.383
     - 0.9
   * - u_dematch.u_response_walk
     - 48
     - 0.248
     - 0.020
     - 0.268
     - 0.6
   * - u_candidate_buffer macro
     - 0
     - 0.000
     - 4.793
     - 4.793
     - 11.3
   * - u_candidate_buffer read register
     - 30
     - 0.240
     - 0.023
     - 0.262
     - 0.6
   * - u_decoder control
     - 104
     - 0.577
     - 0.036
     - 0.613
     - 1.5
   * - u_decoder.u_bmu
     - 57
     - 0.401
     - 0.457
     - 0.858
     - 2.0
   * - u_decoder.u_acs path metrics
     - 768
     - 3.929
     - 3.327
     - 7.256
     - 17.2
   * - u_decoder.u_acs decisions
     - 64
     - 0.473
     - 0.233
     - 0.706
     - 1.7
   * - survivor memories
     - 0
     - 0.000
     - 5.423
     - 5.423
     - 12.8
   * - survivor read registers
     - 64
     - 0.397
     - 0.000
     - 0.397
     - 0.9
   * - u_decoder.u_traceback
     - 9
     - 0.059
     - 0.061
     - 0.120
     - 0.3
   * - u_decoder.u_crc
     - 32
     - 0.187
     - 0.007
     - 0.194
     - 0.5
   * - u_decoder.u_reencode
     - 92
     - 0.516
     - 0.155
     - 0.671
     - 1.6
   * - u_decoder.u_reencode.u_divider
     - 79
     - 0.395
     - 0.017
     - 0.412
     - 1.0
   * - clock network
     - 0
     - 0.000
     - 13.089
     - 13.089
     - 31.0
   * - other (scan, reset, ties, fill)
     - 0
     - 0.000
     - 0.039
     - 0.039
     - 0.1
   * - total
     - 2183
     - 12.333
     - 29.950
     - 42.282
     - 100.0

The path metrics are the largest unit outside the clock network. Their 768 flops are already gated and load in 53% of the cycles, but the add-compare-select cones in front of them toggle whenever the branch metrics change.

Clock network
-------------

The released tree has one gate, in front of the path metrics. It is enabled in 0.536 of the cycles, and its subtree of 196 buffers draws 2.95 mW. The rest of the tree reaches the other 1,415 flops and the six memory clock pins in every cycle and draws 10.14 mW, or about 7 uW a sink.

.. list-table::
   :header-rows: 1

   * - Part of the clock network
     - Cells
     - buf_16
     - Sinks
     - Power (mW)
   * - behind the clock gates
     - 196
     - 196
     - 768
     - 2.949
   * - clock gates
     - 1
     - 0
     - 0
     - 0.005
   * - rest of the network
     - 358
     - 347
     - 1421
     - 10.135

Register bank duty
------------------

A bank is one signal assigned in an ``always_ff`` of the late change's RTL, found by ``scripts/bank_duty.py`` in the design that Verilator elaborates from the file list of ``designs/hutt_engine_eco.json``. Arrays that load element by element are counted per element (``u_ctrl.queue``, ``u_ctrl.slot_descriptor``, ``u_ctrl.slot_state``), and the 320-bit ``bank`` of the dematch is counted in its four groups of 80 bits. The script writes a monitor from that list into ``build/lp_breakdown/duty`` and compiles it with the locked bench (``build/eco/src/tb/hutt_engine_tb.sv``, unchanged), the RTL, the kit's memory model and ``tb/models/sg13g2_slgcp_1.v``. A wrapper top instantiates the bench and the monitor side by side, and the monitor reaches the banks through hierarchical names. In the middle of every cycle it compares each bank with its value one cycle earlier, and it counts the cycles with either memory port enabled.

The run printed the same closing lines as sign-off's power run, which the script checks:

.. code-block:: text

    cycle 305077: 1320 results checked, 1320 matched, 0 lost to 0 resets
    BENCH PASS
    bank_duty: 149 banks counted over 305077 cycles, written to build/lp_breakdown/bank_duty.csv

Every bank of the RTL must report a count, so a missing, repeated or unread line fails the script, and so does another cycle count or a missing ``BENCH PASS``. ``scripts/power_breakdown.py`` then places every one of the 2,183 flops of the netlist in exactly one bank and checks the duties against the gate-level activity of the sign-off run. For all 142 banks that kept flops, no flop toggles in more cycles than its bank changes. For the 128 banks that kept every bit, the bank changes in no more cycles than its flops toggle in all, and the 37 one-bit banks change exactly as often as their flops toggle. Seven banks have no flop in the netlist, because synthesis removed an unused or constant signal (``u_decoder.busy``, ``u_decoder.issue_hold``, three unused outputs of the response walk and one of the issue walk) or merged it with an equal one (``u_ctrl.dematch_start`` with ``u_ctrl.cand_ready``). Where synthesis flattened an array (``u_ctrl.slot_state``), its flops are split between the elements in index order.

The duty is the fraction of the run's 305,077 clock cycles in which the bank takes a new value. The flop column is the power of the bank's flops in the instance table, and the clock tree column is their share of the tree, with the power of each buffer split evenly between the sinks below it.

.. csv-table::
   :header-rows: 1

   "Bank","Unit","RTL bits","Flops","Duty","Flops (mW)","Clock tree (mW)"
   "u_decoder.u_acs.path_metric","u_decoder.u_acs path metrics","768","768","0.5321","3.929","3.009"
   "u_dematch.bank[159:80]","u_dematch","80","80","0.0418","0.435","0.522"
   "u_dematch.bank[239:160]","u_dematch","80","80","0.0388","0.433","0.518"
   "u_dematch.bank[319:240]","u_dematch","80","80","0.0375","0.432","0.535"
   "u_dematch.bank[79:0]","u_dematch","80","80","0.0489","0.439","0.523"
   "u_decoder.u_acs.decisions","u_decoder.u_acs decisions","64","64","0.4985","0.473","0.765"
   "u_decoder.u_bmu.branch_metric","u_decoder.u_bmu","64","57","0.4592","0.401","0.458"
   "fetch_rsp_data_q","hutt_engine pin registers and port buffers","48","48","0.9999","0.471","0.306"
   "u_ctrl.res_data","u_ctrl","48","48","0.0043","0.223","0.309"
   "u_dematch.aligned_llr","u_dematch","48","48","0.9997","0.494","0.308"
   "u_decoder.u_survivor_high.read_data","survivor read registers","32","32","0.3436","0.196","0.329"
   "u_decoder.u_survivor_low.read_data","survivor read registers","32","32","0.3438","0.201","0.382"
   "u_candidate_buffer.read_data","u_candidate_buffer read register","32","30","0.6577","0.240","0.229"
   "cand_data_q","hutt_engine pin registers and port buffers","20","20","1.0000","0.167","0.124"
   "u_ctrl.queue[0]","u_ctrl","20","20","0.0022","0.098","0.119"
   "u_ctrl.queue[1]","u_ctrl","20","20","0.0022","0.101","0.121"
   "u_ctrl.slot_descriptor[0]","u_ctrl","20","20","0.0022","0.094","0.123"
   "u_ctrl.slot_descriptor[1]","u_ctrl","20","20","0.0022","0.094","0.126"
   "u_decoder.u_reencode.u_divider.divisor_triple","u_decoder.u_reencode.u_divider","20","20","0.0027","0.101","0.138"
   "u_decoder.u_reencode.correlation","u_decoder.u_reencode","19","19","0.2180","0.113","0.135"
   "u_decoder.u_reencode.magnitude","u_decoder.u_reencode","18","18","0.2301","0.106","0.120"
   "u_decoder.u_reencode.u_divider.remainder","u_decoder.u_reencode.u_divider","18","18","0.0222","0.092","0.134"
   "u_decoder.u_reencode.u_divider.divisor","u_decoder.u_reencode.u_divider","18","17","0.0027","0.085","0.115"
   "u_decoder.u_crc.power","u_decoder.u_crc","16","16","0.2331","0.098","0.100"
   "u_decoder.u_crc.residue","u_decoder.u_crc","16","16","0.1179","0.089","0.103"
   "u_decoder.u_reencode.correlation_term","u_decoder.u_reencode","13","13","0.1711","0.067","0.086"
   "u_decoder.u_reencode.magnitude_term","u_decoder.u_reencode","12","12","0.1534","0.066","0.077"
   "u_dematch.u_issue_walk.group_left_ahead","u_dematch.u_issue_walk","11","11","0.0623","0.053","0.071"
   "u_dematch.u_issue_walk.rep_remaining_ahead","u_dematch.u_issue_walk","11","11","0.0894","0.056","0.071"
   "u_dematch.u_response_walk.group_left_ahead","u_dematch.u_response_walk","11","11","0.0623","0.054","0.078"
   "u_dematch.u_response_walk.rep_remaining_ahead","u_dematch.u_response_walk","11","11","0.0894","0.055","0.073"
   "u_decoder.u_reencode.u_divider.metric","u_decoder.u_reencode.u_divider","10","10","0.0040","0.045","0.064"
   "u_dematch.beat_base","u_dematch","10","10","0.0043","0.045","0.061"
   "u_dematch.buffer_write_data","u_dematch","32","10","0.3251","0.069","0.074"
   "u_dematch.fetch_req_addr","u_dematch","10","10","0.1091","0.049","0.066"
   "u_dematch.u_issue_walk.address","u_dematch.u_issue_walk","10","10","0.1104","0.047","0.065"
   "u_dematch.u_issue_walk.group_address","u_dematch.u_issue_walk","10","10","0.0594","0.045","0.061"
   "u_dematch.u_issue_walk.rep_address","u_dematch.u_issue_walk","10","10","0.0864","0.046","0.065"
   "u_decoder.u_reencode.mismatches","u_decoder.u_reencode","9","9","0.0605","0.051","0.069"
   "u_dematch.positions_left","u_dematch","9","9","0.6907","0.052","0.057"
   "u_dematch.u_issue_walk.group_remaining_ahead","u_dematch.u_issue_walk","11","9","0.0623","0.044","0.059"
   "u_dematch.u_response_walk.group_remaining_ahead","u_dematch.u_response_walk","11","9","0.0623","0.044","0.058"
   "u_ctrl.decoder_length","u_ctrl","8","8","0.0000","0.038","0.051"
   "u_decoder.acs_steps","u_decoder control","8","8","0.0000","0.038","0.056"
   "u_decoder.buffer_read_address","u_decoder control","8","8","0.7604","0.052","0.058"
   "u_decoder.issue_step","u_decoder control","8","8","0.5317","0.046","0.059"
   "u_decoder.last_traceback_read","u_decoder control","8","8","0.0000","0.040","0.050"
   "u_decoder.survivor_read_address","u_decoder control","8","8","0.3672","0.052","0.072"
   "u_decoder.traceback_count","u_decoder control","8","8","0.3672","0.044","0.048"
   "u_decoder.u_reencode.u_divider.quotient","u_decoder.u_reencode.u_divider","8","8","0.0211","0.036","0.050"
   "u_decoder.write_address","u_decoder control","8","8","0.5360","0.050","0.063"
   "u_dematch.aligned_lanes","u_dematch","8","8","0.1512","0.054","0.049"
   "u_dematch.buffer_write_address","u_dematch","8","8","0.6907","0.047","0.049"
   "u_dematch.stream_length","u_dematch","9","8","0.0000","0.039","0.049"
   "u_dematch.trellis_length","u_dematch","8","8","0.0000","0.038","0.048"
   "u_ctrl.dematch_cce","u_ctrl","7","7","0.0043","0.031","0.046"
   "u_ctrl.dematch_length","u_ctrl","7","7","0.0000","0.035","0.042"
   "u_decoder.last_acs_step","u_decoder control","8","7","0.0000","0.033","0.048"
   "u_decoder.u_reencode.window","u_decoder.u_reencode","7","7","0.2525","0.040","0.050"
   "u_dematch.issue_lead","u_dematch","7","7","0.1485","0.038","0.043"
   "u_dematch.start_cce","u_dematch","7","7","0.0043","0.031","0.043"
   "u_decoder.u_reencode.head","u_decoder.u_reencode","6","6","0.0506","0.029","0.063"
   "u_decoder.u_traceback.state","u_decoder.u_traceback","6","6","0.3567","0.041","0.052"
   "u_dematch.accumulated_group","u_dematch","6","6","0.0623","0.030","0.037"
   "u_dematch.u_response_walk.group","u_dematch.u_response_walk","6","6","0.0623","0.030","0.036"
   "u_dematch.write_group","u_dematch","6","6","0.0925","0.030","0.037"
   "u_decoder.acs_last","u_decoder control","6","5","0.0303","0.032","0.030"
   "u_decoder.acs_valid","u_decoder control","6","5","0.0519","0.024","0.039"
   "u_decoder.correlation_last","u_decoder control","5","5","0.0260","0.030","0.032"
   "u_decoder.correlation_valid","u_decoder control","5","5","0.0433","0.024","0.032"
   "u_dematch.dummy_count","u_dematch","5","5","0.0000","0.025","0.036"
   "u_dematch.llr_count","u_dematch","10","5","0.0001","0.024","0.031"
   "u_dematch.write_column","u_dematch","5","5","0.4137","0.029","0.034"
   "u_dematch.aligned_select","u_dematch","4","4","0.0620","0.021","0.024"
   "u_dematch.bank_clear","u_dematch","4","4","0.1747","0.027","0.023"
   "u_dematch.state","u_dematch","2","4","0.0173","0.022","0.024"
   "u_dematch.write_select","u_dematch","4","4","0.0914","0.021","0.023"
   "u_decoder.acs_first","u_decoder control","3","3","0.0173","0.019","0.026"
   "u_decoder.acs_pseudo","u_decoder control","3","3","0.0260","0.014","0.024"
   "u_decoder.traceback_emit","u_decoder control","3","3","0.0260","0.017","0.019"
   "u_decoder.traceback_last","u_decoder control","3","3","0.0173","0.019","0.022"
   "u_decoder.u_reencode.head_count","u_decoder.u_reencode","3","3","0.0303","0.016","0.026"
   "u_decoder.u_reencode.tail_count","u_decoder.u_reencode","3","3","0.0303","0.018","0.018"
   "u_decoder.u_reencode.u_divider.count","u_decoder.u_reencode.u_divider","3","3","0.0260","0.018","0.018"
   "u_dematch.buffer_write_mask","u_dematch","32","3","0.0173","0.016","0.018"
   "u_dematch.fetch_credits","u_dematch","3","3","0.1478","0.018","0.021"
   "u_dematch.rows","u_dematch","3","3","0.0000","0.015","0.018"
   "u_dematch.u_issue_walk.group_span","u_dematch.u_issue_walk","3","3","0.0029","0.018","0.018"
   "u_dematch.u_issue_walk.offset","u_dematch.u_issue_walk","3","3","0.0424","0.018","0.021"
   "u_dematch.u_issue_walk.rep_span","u_dematch.u_issue_walk","3","3","0.0056","0.018","0.018"
   "u_dematch.u_response_walk.group_span","u_dematch.u_response_walk","3","3","0.0029","0.018","0.021"
   "u_dematch.u_response_walk.offset","u_dematch.u_response_walk","3","3","0.0424","0.017","0.019"
   "u_dematch.u_response_walk.rep_span","u_dematch.u_response_walk","3","3","0.0056","0.018","0.018"
   "u_dematch.write_lane","u_dematch","3","3","0.6907","0.024","0.017"
   "u_ctrl.dematch_level","u_ctrl","2","2","0.0001","0.009","0.012"
   "u_ctrl.queue_count","u_ctrl","2","2","0.0086","0.012","0.012"
   "u_ctrl.res_credits","u_ctrl","2","2","0.0087","0.011","0.012"
   "u_ctrl.slot_state[0]","u_ctrl","2","2","0.0087","0.010","0.017"
   "u_ctrl.slot_state[1]","u_ctrl","2","2","0.0087","0.010","0.014"
   "u_decoder.last_index","u_decoder control","7","2","0.0000","0.009","0.012"
   "u_decoder.traceback_valid","u_decoder control","2","2","0.0173","0.010","0.017"
   "u_decoder.u_reencode.mismatch_term","u_decoder.u_reencode","2","2","0.0746","0.011","0.013"
   "u_dematch.start_level","u_dematch","2","2","0.0001","0.009","0.012"
   "u_dematch.write_row","u_dematch","2","2","0.5127","0.016","0.013"
   "u_dematch.write_stream","u_dematch","2","2","0.0173","0.009","0.012"
   "cand_valid_q","hutt_engine pin registers and port buffers","1","1","0.0086","0.006","0.006"
   "fetch_req_ready_q","hutt_engine pin registers and port buffers","1","1","0.1001","0.006","0.006"
   "fetch_rsp_valid_q","hutt_engine pin registers and port buffers","1","1","0.1028","0.006","0.006"
   "res_ready_q","hutt_engine pin registers and port buffers","1","1","0.0087","0.007","0.006"
   "reset_release","hutt_engine pin registers and port buffers","1","1","0.0000","0.006","0.006"
   "u_ctrl.cand_ready","u_ctrl","1","1","0.0087","0.006","0.006"
   "u_ctrl.decode_slot","u_ctrl","1","1","0.0043","0.004","0.006"
   "u_ctrl.decoder_busy","u_ctrl","1","1","0.0001","0.006","0.006"
   "u_ctrl.decoder_slot","u_ctrl","1","1","0.0043","0.004","0.006"
   "u_ctrl.decoder_start","u_ctrl","1","1","0.0087","0.006","0.006"
   "u_ctrl.dematch_busy","u_ctrl","1","1","0.0087","0.005","0.007"
   "u_ctrl.dematch_slot","u_ctrl","1","1","0.0043","0.004","0.006"
   "u_ctrl.fill_slot","u_ctrl","1","1","0.0043","0.004","0.008"
   "u_ctrl.queue_read","u_ctrl","1","1","0.0043","0.004","0.006"
   "u_ctrl.queue_write","u_ctrl","1","1","0.0043","0.004","0.006"
   "u_ctrl.res_valid","u_ctrl","1","1","0.0087","0.006","0.006"
   "u_ctrl.result_pending","u_ctrl","1","1","0.0087","0.006","0.006"
   "u_decoder.buffer_read_enable","u_decoder control","1","1","0.0173","0.005","0.008"
   "u_decoder.first_bit","u_decoder control","1","1","0.0022","0.006","0.007"
   "u_decoder.issue_active","u_decoder control","1","1","0.0087","0.004","0.006"
   "u_decoder.slot_select","u_decoder control","1","1","0.0043","0.004","0.006"
   "u_decoder.survivor_read_enable","u_decoder control","1","1","0.0087","0.005","0.007"
   "u_decoder.u_reencode.u_divider.done","u_decoder.u_reencode.u_divider","1","1","0.0087","0.006","0.006"
   "u_decoder.u_reencode.u_divider.score_full","u_decoder.u_reencode.u_divider","1","1","0.0003","0.006","0.006"
   "u_decoder.u_reencode.u_divider.score_zero","u_decoder.u_reencode.u_divider","1","1","0.0000","0.006","0.006"
   "u_decoder.u_traceback.bit_last","u_decoder.u_traceback","1","1","0.0087","0.006","0.007"
   "u_decoder.u_traceback.bit_valid","u_decoder.u_traceback","1","1","0.0087","0.005","0.007"
   "u_decoder.u_traceback.decoded_bit","u_decoder.u_traceback","1","1","0.1866","0.007","0.008"
   "u_dematch.accumulated_valid","u_dematch","1","1","0.0087","0.004","0.006"
   "u_dematch.buffer_slot","u_dematch","1","1","0.0043","0.004","0.006"
   "u_dematch.buffer_write_enable","u_dematch","1","1","0.0131","0.006","0.006"
   "u_dematch.done","u_dematch","1","1","0.0087","0.006","0.006"
   "u_dematch.fetch_req_valid","u_dematch","1","1","0.0945","0.006","0.006"
   "u_dematch.u_issue_walk.second","u_dematch.u_issue_walk","1","1","0.0480","0.006","0.007"
   "u_dematch.u_issue_walk.valid","u_dematch.u_issue_walk","1","1","0.0087","0.004","0.006"
   "u_dematch.u_response_walk.second","u_dematch.u_response_walk","1","1","0.0480","0.006","0.006"
   "u_dematch.u_response_walk.valid","u_dematch.u_response_walk","1","1","0.0087","0.004","0.006"
   "u_ctrl.dematch_start","u_ctrl","1","0","0.0087","0.000","0.000"
   "u_decoder.busy","u_decoder control","1","0","0.0087","0.000","0.000"
   "u_decoder.issue_hold","u_decoder control","1","0","0.0000","0.000","0.000"
   "u_dematch.u_issue_walk.group","u_dematch.u_issue_walk","6","0","0.0623","0.000","0.000"
   "u_dematch.u_response_walk.address","u_dematch.u_response_walk","10","0","0.1104","0.000","0.000"
   "u_dematch.u_response_walk.group_address","u_dematch.u_response_walk","10","0","0.0594","0.000","0.000"
   "u_dematch.u_response_walk.rep_address","u_dematch.u_response_walk","10","0","0.0864","0.000","0.000"

The captures of the two data pins (``cand_data_q`` and ``fetch_rsp_data_q``) and ``u_dematch.aligned_llr`` behind the second change in almost every cycle, because the bench drives random data while the valid signals are low.

Memory ports
------------

Port A of each memory only writes and port B only reads, so the write count is the cycles with ``A_MEN`` high and the read count the cycles with ``B_MEN`` high. The monitor counts the enables in the cycle ahead of the edge that samples them. The script checks each count against the high fraction of the same pin in the activity of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Memory
     - Writes (port A)
     - Reads (port B)
     - Write duty
     - Read duty
     - Clock energy over the run (mW)
     - Same, enables taken as independent (mW)
     - Instance table (mW)
   * - u_candidate_buffer
     - 209,385
     - 224,070
     - 0.6863
     - 0.7345
     - 5.618
     - 4.673
     - 4.760
   * - u_decoder.u_survivor_high
     - 162,195
     - 112,035
     - 0.5317
     - 0.3672
     - 3.670
     - 2.576
     - 2.675
   * - u_decoder.u_survivor_low
     - 162,195
     - 112,035
     - 0.5317
     - 0.3672
     - 3.670
     - 2.576
     - 2.675

The clock energy is the kit's typical Liberty for ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (33.45 pJ a write, 26.01 pJ a read, 0.30 pJ for a read port clocked while disabled) times the counts, over ``workload_ns``. It comes to 12.96 mW for the three memories, while sign-off gives 10.11 mW. The difference is in how the power tool of sign-off weighs the write state. It takes the probability of ``A_MEN & A_WEN`` as the product of the two pins' high fractions, 0.47 instead of 0.69 for the candidate buffer, although both pins carry the same enable. With the enables taken as independent, the clock energy comes to 9.83 mW, and the pins' own energy and leakage make up the rest of the sign-off figure. The read state has no such error, because ``B_WEN`` and ``B_REN`` are constant.

What each change can recover
----------------------------

Each figure is an estimate from the tables above, in the terms of sign-off, with these inputs.

- The clock-pin power of a flop is 4.99 uW. This is the median internal power of the 176 flops that are clocked in every cycle and whose output toggles in at most 0.01% of the cycles, from the instance table and the activity of the run.
- A gate is taken as enabled exactly in the cycles in which its bank takes a new value, which is an ideal enable. A gated flop saves its clock-pin power in the other cycles.
- The tree below a new gate is the set of buffers on its flops' paths that serve no more sinks than the gate drives. Their share of the tree is saved in the cycles in which the gate is off, as the gated subtree of the path metrics shows today.
- Each new gate costs the power of the released gate, 5.2 uW.

(a) Banks of at least 8 flops that load in at most a quarter of the cycles each get a gate of their own. Smaller banks of such a duty share one gate per unit if their duties add up to at most a quarter. This leaves out the pin captures, the gated path metrics and the banks of (b) and (d). It gives 44 gates over 871 flops in 79 banks.

(b) Each read register in ``hutt_sram_2p`` is gated to load only in the cycle after a read of its memory. Its enable is the memory's read count.

(c) The traceback reads one survivor memory a step. This removes 112,035 of the 224,070 survivor reads, each at the Liberty read energy less that of a disabled read port.

(d) ``u_dematch.aligned_llr`` is gated by the registered response valid, which leaves it enabled in 0.109 of the cycles. For each bank that feeds a datapath cone, the monitor also counted the changes that the cone does not use (for the read register of the candidate buffer, the changes read by the branch metrics and not by the re-encoding, and the other way round). The power of the cone, from the unit rule above restricted to the fan-out of the bank, is scaled by that share. For ``aligned_llr`` the output power of its flops is scaled by it as well.

(e) The whole reset tree, 83 cells that drive the 436 reset pins, draws 0.02 uW, because the reset does not toggle in the workload. A reset that reaches only control state saves area and nothing measurable in power.

(f) This is the tree below every new gate of (a), (b) and (d), counted apart from their flops.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Change
     - Estimate
     - Recovered (mW)
   * - (a)
     - clock pins of 871 flops in 79 banks behind 44 gates, each flop at the median clock-pin power times the cycles its gate is off
     - 4.081
   * - (b)
     - clock pins of the three read registers, off except in the cycle after a read
     - 0.242
   * - (c)
     - 112,035 survivor reads fewer, each the Liberty read energy less the idle port's
     - 1.259
   * - (d)
     - clock pins of aligned_llr off without a valid response, and the cones behind the banks scaled by the share of changes that they leave unused
     - 0.791
   * - (e)
     - the whole reset tree (83 cells, 436 reset pins, 0.02 uW), which does not toggle
     - 0.000
   * - (f)
     - the tree below each new gate, taken as the buffers on its flops' paths that serve no more sinks than the gate drives
     - 4.467
   * - gates
     - 48 new gates at the power of the released gate
     - -0.248
   * - total
     - 
     - 10.592
   * - estimate
     - released power less the total
     - 31.690
   * - target
     - 19.6% below the released 42.28 mW
     - 34.000
   * - margin
     - target less the estimate
     - 2.310
   * - floor
     - the locked goal, 1.9 mW above the target
     - 35.900

The new gates, largest first within each change:

.. csv-table::
   :header-rows: 1

   "Change","Banks behind one gate","Flops","Enable","Flop clock pins (mW)","Clock tree (mW)"
   "a","u_dematch.bank[319:240]","80","0.0375","0.385","0.453"
   "a","u_dematch.bank[159:80]","80","0.0418","0.383","0.439"
   "a","u_dematch.bank[239:160]","80","0.0388","0.384","0.436"
   "a","u_dematch.bank[79:0]","80","0.0489","0.380","0.437"
   "a","u_ctrl.res_data","48","0.0043","0.239","0.250"
   "a","u_ctrl.cand_ready u_ctrl.queue_count u_ctrl.queue_read u_ctrl.queue_write u_ctrl.fill_slot u_ctrl.dematch_busy u_ctrl.dematch_length u_ctrl.dematch_level u_ctrl.dematch_cce u_ctrl.dematch_slot u_ctrl.decode_slot u_ctrl.decoder_busy u_ctrl.decoder_slot u_ctrl.decoder_start u_ctrl.slot_state[0] u_ctrl.slot_state[1] u_ctrl.res_valid u_ctrl.res_credits u_ctrl.result_pending","36","0.1084","0.160","0.164"
   "a","u_decoder.u_reencode.u_divider.divisor_triple","20","0.0027","0.100","0.086"
   "a","u_decoder.u_reencode.u_divider.remainder","18","0.0222","0.088","0.089"
   "a","u_ctrl.slot_descriptor[1]","20","0.0022","0.100","0.073"
   "a","u_ctrl.slot_descriptor[0]","20","0.0022","0.100","0.070"
   "a","u_ctrl.queue[1]","20","0.0022","0.100","0.068"
   "a","u_ctrl.queue[0]","20","0.0022","0.100","0.068"
   "a","u_decoder.u_reencode.u_divider.divisor","17","0.0027","0.085","0.070"
   "a","u_decoder.u_reencode.correlation","19","0.2180","0.074","0.061"
   "a","u_decoder.u_reencode.tail_count u_decoder.u_reencode.head_count u_decoder.u_reencode.head u_decoder.u_reencode.mismatch_term","14","0.1858","0.057","0.073"
   "a","u_decoder.u_reencode.magnitude","18","0.2301","0.069","0.056"
   "a","u_decoder.u_crc.residue","16","0.1179","0.070","0.051"
   "a","u_dematch.u_response_walk.rep_span u_dematch.u_response_walk.group_span u_dematch.u_response_walk.offset u_dematch.u_response_walk.group u_dematch.u_response_walk.second u_dematch.u_response_walk.valid","17","0.1698","0.070","0.051"
   "a","u_decoder.u_crc.power","16","0.2331","0.061","0.042"
   "a","u_dematch.u_response_walk.group_left_ahead","11","0.0623","0.052","0.043"
   "a","u_decoder.u_reencode.correlation_term","13","0.1711","0.054","0.040"
   "a","u_dematch.u_response_walk.rep_remaining_ahead","11","0.0894","0.050","0.041"
   "a","u_dematch.u_issue_walk.rep_remaining_ahead","11","0.0894","0.050","0.039"
   "a","u_dematch.u_issue_walk.group_left_ahead","11","0.0623","0.052","0.036"
   "a","u_decoder.u_reencode.u_divider.metric","10","0.0040","0.050","0.037"
   "a","u_decoder.u_reencode.magnitude_term","12","0.1534","0.051","0.036"
   "a","u_dematch.beat_base","10","0.0043","0.050","0.035"
   "a","u_dematch.u_issue_walk.rep_span u_dematch.u_issue_walk.group_span u_dematch.u_issue_walk.offset u_dematch.u_issue_walk.second u_dematch.u_issue_walk.valid","11","0.1075","0.049","0.034"
   "a","u_dematch.u_issue_walk.group_address","10","0.0594","0.047","0.033"
   "a","u_decoder.u_reencode.mismatches","9","0.0605","0.042","0.037"
   "a","u_dematch.u_issue_walk.rep_address","10","0.0864","0.046","0.032"
   "a","u_dematch.fetch_req_addr","10","0.1091","0.044","0.032"
   "a","u_dematch.u_issue_walk.group_remaining_ahead","9","0.0623","0.042","0.034"
   "a","u_dematch.u_issue_walk.address","10","0.1104","0.044","0.031"
   "a","u_dematch.u_response_walk.group_remaining_ahead","9","0.0623","0.042","0.032"
   "a","u_decoder.acs_steps","8","0.0000","0.040","0.031"
   "a","u_dematch.stream_length","8","0.0000","0.040","0.029"
   "a","u_ctrl.decoder_length","8","0.0000","0.040","0.028"
   "a","u_decoder.last_traceback_read","8","0.0000","0.040","0.028"
   "a","u_decoder.u_reencode.u_divider.quotient","8","0.0211","0.039","0.028"
   "a","u_dematch.trellis_length","8","0.0000","0.040","0.027"
   "a","u_dematch.aligned_lanes","8","0.1512","0.034","0.024"
   "a","u_decoder.u_reencode.u_divider.score_full u_decoder.u_reencode.u_divider.score_zero u_decoder.u_reencode.u_divider.done u_decoder.u_reencode.u_divider.count","6","0.0349","0.029","0.000"
   "a","u_decoder.u_traceback.bit_last u_decoder.u_traceback.bit_valid u_decoder.u_traceback.decoded_bit","3","0.2039","0.012","0.000"
   "b","u_decoder.u_survivor_low.read_data","32","0.3672","0.101","0.212"
   "b","u_decoder.u_survivor_high.read_data","32","0.3672","0.101","0.180"
   "b","u_candidate_buffer.read_data","30","0.7345","0.040","0.049"
   "d","u_dematch.aligned_llr","48","0.1088","0.214","0.223"

The cones behind the banks that change while their cone is idle:

.. list-table::
   :header-rows: 1

   * - Bank
     - Cone
     - Cells
     - Unused changes
     - Cone (mW)
     - Recovered (mW)
   * - u_candidate_buffer.read_data
     - u_bmu
     - 531
     - 0.309
     - 0.291
     - 0.090
   * - u_candidate_buffer.read_data
     - u_reencode
     - 364
     - 0.691
     - 0.127
     - 0.088
   * - u_decoder.u_acs.decisions
     - survivors
     - 35
     - 0.002
     - 0.057
     - 0.000
   * - u_decoder.u_traceback.decoded_bit
     - u_crc
     - 51
     - 0.386
     - 0.004
     - 0.002
   * - u_dematch.aligned_llr
     - u_dematch
     - 820
     - 0.891
     - 0.283
     - 0.397
   * - u_dematch.buffer_write_address
     - u_candidate_buffer
     - 0
     - 0.016
     - 0.000
     - 0.000
   * - u_dematch.buffer_write_data
     - u_candidate_buffer
     - 19
     - 0.025
     - 0.029
     - 0.001
   * - u_dematch.buffer_write_mask
     - u_candidate_buffer
     - 8
     - 0.500
     - 0.000
     - 0.000
   * - cand_data_q (pin capture, stays)
     - u_ctrl
     - 40
     - 0.996
     - 0.000
     - 0.000
   * - fetch_rsp_data_q (pin capture, stays)
     - u_dematch
     - 96
     - 0.891
     - 0.129
     - 0.000

The two pin captures stay ungated, and their cones cost little. The muxes in front of ``u_ctrl.queue`` hold their outputs, and the alignment muxes in front of ``aligned_llr`` draw 0.13 mW.

Target
------

The estimate leaves 31.69 mW, 10.59 mW below the released figure. The proposed target of the revision is 34.0 mW, which is 19.6% below the released 42.28 mW and 1.9 mW below the locked goal of 35.9 mW. It leaves 2.31 mW, or 22% of the estimated saving, for the estimate to fall short. The tree figure (f) is the least certain, because it depends on the tree that the flow builds around the new gates. If it recovers only half, the estimate rises to 33.92 mW and still meets the target.

What was not checked
--------------------

- No change was built or simulated. The figures are estimates and not a power run, and a sign-off run of the revision must confirm them.
- Ideal enables make (a), (b) and (d) upper bounds. An enable that is asserted in cycles where the bank keeps its value recovers less. The logic of the new enables and any extra flops are not counted.
- The clock-pin power depends on the state that a flop holds. The 43 quiet flops whose output never toggles draw 5.77 uW (median), against 4.99 uW over all 176.
- (b) uses the released read counts. With (c), the read register of each survivor memory would load about half as often and recover more, which is not counted.
- The cone figures of (d) assume that a cone's power follows the changes of the bank in front of it. Where other inputs also toggle the cone, they overstate the saving.
- Sign-off counts no glitch power, so neither does this breakdown.
- The memory figure of sign-off depends on how ``A_WEN`` and ``A_MEN`` are driven, because its power tool takes them as independent. If the revision drove ``A_WEN`` other than from the write enable, the sign-off figure would move by up to 3.1 mW with no change in energy. The revision must keep both pins driven as released, so that its figure compares with this one. This was noticed and left as it is.

Repeating the breakdown
-----------------------

You run both scripts from the repository root. Each takes the sign-off folder as its argument, by default ``build/signoff/hutt_engine_eco``, which may hold a later run, so check the run name that the breakdown prints. The duty count runs first, on 2 cores, and spends most of its time in the Verilator build:

.. code-block:: text

    python3 scripts/bank_duty.py --selftest
    python3 scripts/power_breakdown.py --selftest
    python3 scripts/bank_duty.py
    python3 scripts/power_breakdown.py --target 34.0

``scripts/bank_duty.py`` writes ``build/lp_breakdown/bank_duty.csv``. ``scripts/power_breakdown.py`` reads it with the run's ``report.json``, ``power/instances.tsv`` and ``activity/activity.tcl``, the netlist, the kit's typical Liberty files and the power goal of ``signoff/hutt_engine_lp.limits.toml``. It prints every table and writes each as a reStructuredText fragment into ``build/lp_breakdown``. The tables of this record are those fragments. The self-tests need no simulation. The self-test of the duty count feeds it monitor outputs with a bank missing, a bank twice, a memory port missing, an unused-change count missing, an unread line, another cycle count and no ``BENCH PASS``, and each must fail. The self-test of the breakdown builds a run of eight cells and feeds it an instance table with a row missing, a register at twice its power, an unread line and a total that is not the sum of its parts, and leaves one instance without a unit. Each must fail, while the clean run passes.
