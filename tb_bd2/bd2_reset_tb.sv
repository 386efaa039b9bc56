// Reset testbench of the second base

`timescale 1ns / 1ps

`ifndef BD2_COPY_VALID
`define BD2_COPY_VALID dut.u_regs.settings_valid
`endif

module bd2_reset_tb;

  localparam string CASE_PATH = "build/eco/src/tests/cases/top";
  localparam int FILE_WORDS = 256;
  localparam int MAX_ERRORS = 10;
  localparam real CORE_PERIOD = 7.5;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.2;

  // Minimum reset lengths, and the bound on the settings copy after both resets
  localparam int CORE_RESET_EDGES = 4;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam real COPY_BOUND = 8.0 * FABRIC_PERIOD + 8.0 * CORE_PERIOD;

  // Cycles swept after a write or a reset, which cover a whole settings copy, and after a summary leaves, which
  // cover the update of the counters and their synchronizers
  localparam int SWEEP_CYCLES = 24;
  localparam int COUNT_SWEEP_CYCLES = 12;

  // Register map and write masks
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SUBFRAMES = 12'h008;
  localparam logic [11:0] ADDR_REPORTS = 12'h00C;
  localparam logic [11:0] ADDR_SIZE = 12'h040;
  localparam logic [11:0] ADDR_SIZE5 = 12'h090;

  // Case indices, in the order of loading
  localparam int SF_FLUSH = 0;
  localparam int SF_SWEEP = 1;
  localparam int EX_FLUSH = 0;
  localparam int EX_SWEEP_A = 1;
  localparam int EX_SWEEP_B = 2;
  localparam int EX_SWEEP_RESET = 3;
  localparam int ST_SWEEP_A = 0;
  localparam int ST_SWEEP_B = 1;

  // Clocks, resets and pins
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_se = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  logic llr_valid = 1'b0;
  wire llr_ready;
  logic [47:0] llr_data = '0;
  logic llr_last = 1'b0;
  logic [3:0] llr_subframe = '0;

  wire rpt_tvalid;
  logic rpt_tready = 1'b1;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;

  logic cap_in_valid = 1'b0;
  logic [3:0] cap_in_tag = '0;
  logic [127:0] cap_in_data = '0;
  wire cap_out_valid;
  wire [3:0] cap_out_tag;
  wire [127:0] cap_out_data;

  logic ahb_hsel = 1'b0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [11:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  hutt_bd dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .test_se       (test_se),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_subframe  (llr_subframe),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .cap_in_valid  (cap_in_valid),
    .cap_in_tag    (cap_in_tag),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_tag   (cap_out_tag),
    .cap_out_data  (cap_out_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Engine pins, as the top drives and sees them
  wire [3:0] engine_reset = {dut.u_engine_3.rst_core_n, dut.u_engine_2.rst_core_n,
                             dut.u_engine_1.rst_core_n, dut.u_engine_0.rst_core_n};
  wire [3:0] engine_cand_valid = {dut.u_engine_3.cand_valid, dut.u_engine_2.cand_valid,
                                  dut.u_engine_1.cand_valid, dut.u_engine_0.cand_valid};
  wire [3:0] engine_rsp_valid = {dut.u_engine_3.fetch_rsp_valid, dut.u_engine_2.fetch_rsp_valid,
                                 dut.u_engine_1.fetch_rsp_valid, dut.u_engine_0.fetch_rsp_valid};
  wire [3:0] engine_res_ready = {dut.u_engine_3.res_ready, dut.u_engine_2.res_ready,
                                 dut.u_engine_1.res_ready, dut.u_engine_0.res_ready};
  wire [3:0] engine_req_ready = {dut.u_engine_3.fetch_req_ready, dut.u_engine_2.fetch_req_ready,
                                 dut.u_engine_1.fetch_req_ready, dut.u_engine_0.fetch_req_ready};
  wire [3:0] engine_cand_ready = {dut.u_engine_3.cand_ready, dut.u_engine_2.cand_ready,
                                  dut.u_engine_1.cand_ready, dut.u_engine_0.cand_ready};
  wire [3:0] engine_req_valid = {dut.u_engine_3.fetch_req_valid, dut.u_engine_2.fetch_req_valid,
                                 dut.u_engine_1.fetch_req_valid, dut.u_engine_0.fetch_req_valid};
  wire [3:0] engine_res_valid = {dut.u_engine_3.res_valid, dut.u_engine_2.res_valid,
                                 dut.u_engine_1.res_valid, dut.u_engine_0.res_valid};
  wire copy_valid = `BD2_COPY_VALID;

  // ---------------------------------------------------------------------------
  // Options, random numbers and errors
  // ---------------------------------------------------------------------------

  string test_name;
  int seed = 1;
  real fabric_phase;
  int error_count = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  bit finished = 1'b0;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % longint'(limit));
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  function automatic void note(string message);
    if (!finished)
      $display("bd2_reset: [core %0d] %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("bd2_reset: PASS");
      else
        $display("bd2_reset: FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("bd2_reset: FAIL core cycle %0d fabric cycle %0d: %s", core_cycle, fabric_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("bd2_reset: FAIL stopped after %0d errors", error_count);
      finished = 1'b1;
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [63:0] file_words [0:FILE_WORDS-1];

  int sf_offset [0:3];
  int sf_length [0:3];
  logic [3:0] sf_number [0:3];
  logic [47:0] beat_store [0:255];
  int beats_loaded = 0;

  int ex_offset [0:7];
  int ex_count [0:7];
  logic [63:0] ex_summary [0:7];
  logic [63:0] ex_words [0:63];
  int words_loaded = 0;

  int st_offset [0:3];
  int st_count [0:3];
  logic [43:0] st_words [0:63];
  int settings_loaded = 0;

  task automatic read_case_file(string name);
    for (int i = 0; i < FILE_WORDS; i++)
      file_words[i] = '1;
    $readmemh({CASE_PATH, "/", name}, file_words);
    if (file_words[0] === '1) begin
      fail($sformatf("case file %s/%s is missing or empty", CASE_PATH, name));
      finish_run();
    end
  endtask

  task automatic load_subframe(int index, string name);
    read_case_file({"sf_", name, ".hex"});
    sf_offset[index] = beats_loaded;
    sf_length[index] = int'(file_words[0][15:0]);
    sf_number[index] = file_words[0][19:16];
    for (int i = 1; i <= sf_length[index]; i++) begin
      beat_store[beats_loaded] = file_words[i][47:0];
      beats_loaded++;
    end
  endtask

  task automatic load_expect(int index, string name);
    read_case_file({"ex_", name, ".hex"});
    ex_offset[index] = words_loaded;
    ex_count[index] = int'(file_words[0][15:0]);
    for (int i = 1; i <= ex_count[index]; i++) begin
      ex_words[words_loaded] = file_words[i];
      words_loaded++;
    end
    ex_summary[index] = file_words[ex_count[index] + 1];
  endtask

  task automatic load_settings(int index, string name);
    read_case_file({"st_", name, ".hex"});
    st_offset[index] = settings_loaded;
    st_count[index] = int'(file_words[0][15:0]);
    for (int i = 1; i <= st_count[index]; i++) begin
      st_words[settings_loaded] = file_words[i][43:0];
      settings_loaded++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Sample ahead of every rising edge and drive after it, so RTL and netlists see the same values
  event core_sample;
  event fabric_sample;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0 - SAMPLE_LEAD);
      ->core_sample;
      #(SAMPLE_LEAD);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(0.01);
    #(fabric_phase);
    forever begin
      #(FABRIC_PERIOD / 2.0 - SAMPLE_LEAD);
      ->fabric_sample;
      #(SAMPLE_LEAD);
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 1'b0;
    end
  end

  task automatic core_step(int cycles = 1);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic fabric_step(int cycles = 1);
    repeat (cycles) @(posedge clk_fabric);
    #(DRIVE_DELAY);
  endtask

  // ---------------------------------------------------------------------------
  // Stream jobs, expected subframes and the report checker
  // ---------------------------------------------------------------------------

  int job_subframe [0:63];
  int job_expect0 [0:63];
  int job_expect1 [0:63];
  int job_head = 0;
  int job_tail = 0;
  bit stream_busy = 1'b0;
  int current_subframe = 0;
  int current_expect0 = 0;
  int current_expect1 = 0;
  int current_beat = 0;

  bit pend_aborted [0:63];
  int pend_expect0 [0:63];
  int pend_expect1 [0:63];
  int pend_sequence [0:63];
  int pend_head = 0;
  int pend_tail = 0;

  logic [63:0] packet [0:255];
  int packet_count = 0;
  int sequence_count = 0;
  int summaries_seen = 0;
  int reports_seen = 0;
  int subframes_checked = 0;
  int aborted_seen = 0;

  function automatic void send(int subframe, int expect0, int expect1 = -1);
    job_subframe[job_tail % 64] = subframe;
    job_expect0[job_tail % 64] = expect0;
    job_expect1[job_tail % 64] = (expect1 < 0) ? expect0 : expect1;
    job_tail++;
  endfunction

  function automatic logic [63:0] with_sequence(logic [63:0] word, int sequence_number);
    logic [63:0] result;
    result = word;
    result[61:54] = sequence_number[7:0];
    return result;
  endfunction

  function automatic bit expect_contains(int index, logic [63:0] word, int sequence_number);
    for (int i = 0; i < ex_count[index]; i++)
      if (with_sequence(ex_words[ex_offset[index] + i], sequence_number) === word)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit expect_matches(int index, logic [63:0] summary, int sequence_number);
    if (with_sequence(ex_summary[index], sequence_number) !== summary)
      return 1'b0;
    if (packet_count != ex_count[index])
      return 1'b0;
    for (int i = 0; i < packet_count; i++)
      if (!expect_contains(index, packet[i], sequence_number))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_report(logic [63:0] word);
    int head;
    reports_seen++;
    if (pend_head == pend_tail) begin
      fail($sformatf("report %016h with no subframe pending", word));
      return;
    end
    head = pend_head % 64;
    if (pend_aborted[head]) begin
      fail($sformatf("report %016h before the aborted summary of a core reset", word));
      return;
    end
    for (int i = 0; i < packet_count; i++)
      if (packet[i] === word)
        fail($sformatf("duplicate report %016h", word));
    if (!expect_contains(pend_expect0[head], word, pend_sequence[head]) &&
        !expect_contains(pend_expect1[head], word, pend_sequence[head]))
      fail($sformatf("unexpected report %016h", word));
    if (packet_count < 256) begin
      packet[packet_count] = word;
      packet_count++;
    end
  endfunction

  function automatic void take_summary(logic [63:0] word);
    int head;
    summaries_seen++;
    if (pend_head == pend_tail) begin
      fail($sformatf("summary %016h with no subframe pending", word));
      packet_count = 0;
      return;
    end
    head = pend_head % 64;
    pend_head++;
    if (pend_aborted[head]) begin
      if (word !== 64'hC000_0000_0000_0000)
        fail($sformatf("expected the aborted summary after a core reset, got %016h", word));
      aborted_seen++;
    end else if (!expect_matches(pend_expect0[head], word, pend_sequence[head]) &&
                 !expect_matches(pend_expect1[head], word, pend_sequence[head])) begin
      fail($sformatf("subframe with sequence %0d ended with %016h after %0d reports, expected %016h",
                     pend_sequence[head], word, packet_count,
                     with_sequence(ex_summary[pend_expect0[head]], pend_sequence[head])));
    end else begin
      subframes_checked++;
    end
    packet_count = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side checker
  // ---------------------------------------------------------------------------

  // Model of the core reset synchronizer and of the engines' release registers, after each edge
  bit reset_stage1 = 1'b1;
  bit reset_stage2 = 1'b1;
  bit engine_release = 1'b1;
  bit core_acted = 1'b0;
  bit discarding = 1'b0;
  longint release_edge = -1;
  longint ready_edge = -1;
  int first_ready_edges = -1;
  int engine_checks = 0;

  // Capture pipe model
  bit capture_valid1 = 1'b0;
  bit capture_valid2 = 1'b0;
  logic [3:0] capture_tag1 = '0;
  logic [3:0] capture_tag2 = '0;
  logic [127:0] capture_data1 = '0;
  logic [127:0] capture_data2 = '0;

  always @(core_sample) begin
    bit running;
    bit next_stage1;
    bit next_stage2;
    core_cycle++;

    // In test mode the pin resets the core and the engines directly, so a reset asserted since the last edge has
    // already cleared the capture pipe
    if (test_mode === 1'b1) begin
      running = reset_stage2 && rst_core_n === 1'b1;
      if (!running) begin
        capture_valid1 = 1'b0;
        capture_valid2 = 1'b0;
      end
    end else begin
      running = reset_stage2;
    end

    // Check the outputs, which show the state after the previous edge
    if (core_acted) begin
      if ((^{llr_ready, rpt_tvalid, cap_out_valid}) === 1'bx)
        fail($sformatf("unknown core output: llr_ready %b rpt_tvalid %b cap_out_valid %b",
                       llr_ready, rpt_tvalid, cap_out_valid));
      if (rpt_tvalid === 1'b1 && (^{rpt_tlast, rpt_tdata}) === 1'bx)
        fail($sformatf("rpt_tlast %b rpt_tdata %h unknown while rpt_tvalid is high", rpt_tlast, rpt_tdata));
      if (!running && (llr_ready !== 1'b0 || rpt_tvalid !== 1'b0))
        fail($sformatf("llr_ready %b rpt_tvalid %b during a core reset", llr_ready, rpt_tvalid));
      if (cap_out_valid !== capture_valid2 || (capture_valid2 && (cap_out_tag !== capture_tag2 ||
                                                                 cap_out_data !== capture_data2)))
        fail($sformatf("capture bus valid %b tag %h, expected valid %b tag %h", cap_out_valid, cap_out_tag,
                       capture_valid2, capture_tag2));

      // Every engine leaves reset one edge after the top, and no engine pin moves an item in reset
      engine_checks++;
      if (test_mode === 1'b1) begin
        if (engine_reset !== {4{rst_core_n}})
          fail($sformatf("engine reset pins %b in test mode with rst_core_n %b", engine_reset, rst_core_n));
      end else if (engine_reset !== {4{engine_release}}) begin
        fail($sformatf("engine reset pins %b, expected %b", engine_reset, {4{engine_release}}));
      end
      if ((^{engine_cand_valid, engine_rsp_valid, engine_res_ready, engine_req_ready, engine_cand_ready,
             engine_req_valid, engine_res_valid}) === 1'bx)
        fail({$sformatf("unknown handshake at an engine pin: cand_valid %b fetch_rsp_valid %b res_ready %b ",
                        engine_cand_valid, engine_rsp_valid, engine_res_ready),
              $sformatf("fetch_req_ready %b cand_ready %b fetch_req_valid %b res_valid %b", engine_req_ready,
                        engine_cand_ready, engine_req_valid, engine_res_valid)});
      for (int e = 0; e < 4; e++) begin
        if (engine_reset[e] === 1'b0 && (engine_cand_valid[e] || engine_rsp_valid[e] || engine_res_ready[e] ||
                                         engine_req_ready[e] || engine_cand_ready[e] || engine_req_valid[e] ||
                                         engine_res_valid[e]))
          fail($sformatf("engine %0d pin moves an item while its reset pin is low", e));
      end

      // Count the edges from the release to the first llr_ready
      if (running && ready_edge < 0 && release_edge >= 0 && llr_ready === 1'b1) begin
        ready_edge = core_cycle - 1;
        first_ready_edges = int'(ready_edge - release_edge);
      end
    end

    // Take the handshakes of this edge
    if (core_acted && running) begin
      if (llr_valid && llr_ready === 1'b1) begin
        if (discarding) begin
          if (llr_last)
            discarding = 1'b0;
        end else if (llr_last) begin
          pend_aborted[pend_tail % 64] = 1'b0;
          pend_expect0[pend_tail % 64] = current_expect0;
          pend_expect1[pend_tail % 64] = current_expect1;
          pend_sequence[pend_tail % 64] = sequence_count;
          pend_tail++;
          sequence_count = (sequence_count + 1) % 256;
        end
      end
      if (rpt_tvalid === 1'b1 && rpt_tready) begin
        if (rpt_tlast)
          take_summary(rpt_tdata);
        else
          take_report(rpt_tdata);
      end
    end

    // Advance the models by this edge
    next_stage1 = rst_core_n;
    next_stage2 = (test_mode === 1'b1) ? rst_core_n : reset_stage1;
    engine_release = next_stage2 && reset_stage2;
    if (next_stage2 && (running || test_mode === 1'b1)) begin
      capture_valid2 = capture_valid1;
      capture_valid1 = cap_in_valid;
    end else begin
      capture_valid2 = 1'b0;
      capture_valid1 = 1'b0;
    end
    capture_tag2 = capture_tag1;
    capture_tag1 = cap_in_tag;
    capture_data2 = capture_data1;
    capture_data1 = cap_in_data;

    // A core reset acts at the edge where the synchronizer output falls
    if (reset_stage2 && !next_stage2) begin
      core_acted = 1'b1;
      pend_head = 0;
      pend_tail = 1;
      pend_aborted[0] = 1'b1;
      packet_count = 0;
      discarding = 1'b1;
      sequence_count = 0;
      summaries_seen = 0;
      reports_seen = 0;
    end
    if (!reset_stage2 && next_stage2) begin
      release_edge = core_cycle;
      ready_edge = -1;
    end
    reset_stage1 = next_stage1;
    reset_stage2 = next_stage2;
  end

  // ---------------------------------------------------------------------------
  // Register port checker
  // ---------------------------------------------------------------------------

  bit fabric_acted = 1'b0;
  bit fabric_reset_before = 1'b0;

  always @(fabric_sample) begin
    fabric_cycle++;
    if (ahb_hresetn !== 1'b1) begin
      if (fabric_reset_before && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      fabric_acted = 1'b1;
      fabric_reset_before = 1'b1;
    end else begin
      fabric_reset_before = 1'b0;
      if (fabric_acted && (^{ahb_hreadyout, ahb_hresp}) === 1'bx)
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus processes
  // ---------------------------------------------------------------------------

  int ready_percent = 100;

  initial begin
    forever begin
      rpt_tready = random_below(100) < ready_percent;
      cap_in_valid = random_below(2);
      cap_in_tag = 4'(random_below(16));
      cap_in_data = {4{32'(random_below(1 << 30))}};
      core_step();
    end
  end

  task automatic llr_idle();
    llr_valid = 1'b0;
    llr_last = 1'(random_below(2));
    llr_data = 48'(random_below(1 << 30));
  endtask

  initial begin
    bit accepted;
    llr_idle();
    forever begin
      if (job_head == job_tail) begin
        stream_busy = 1'b0;
        llr_idle();
        core_step();
      end else begin
        stream_busy = 1'b1;
        current_subframe = job_subframe[job_head % 64];
        current_expect0 = job_expect0[job_head % 64];
        current_expect1 = job_expect1[job_head % 64];
        job_head++;
        current_beat = 0;
        for (int i = 0; i < sf_length[current_subframe]; i++) begin
          llr_valid = 1'b1;
          llr_data = beat_store[sf_offset[current_subframe] + i];
          llr_last = (i == sf_length[current_subframe] - 1);
          llr_subframe = llr_last ? sf_number[current_subframe] : 4'(random_below(16));
          accepted = 1'b0;
          while (!accepted) begin
            @(core_sample);
            accepted = core_acted && llr_ready === 1'b1;
            core_step();
          end
          current_beat = i + 1;
        end
        llr_idle();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  logic [31:0] register_model [0:63];
  realtime core_release_time = 0.0;
  realtime fabric_release_time = 0.0;
  real copy_worst = 0.0;
  int copies_timed = 0;
  realtime copy_rise_time = -1.0;

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr == ADDR_CONTROL)
      return 32'h0000_0001;
    if (addr < ADDR_SIZE || addr[3:2] == 2'b11)
      return 32'h0000_0000;
    if (addr[3:2] == 2'b00)
      return 32'h0001_7F01;
    return 32'h03FF_03FF;
  endfunction

  function automatic void reset_register_model();
    for (int i = 0; i < 64; i++)
      register_model[i] = '0;
  endfunction

  // One transfer, whose address phase starts now, just after a fabric edge
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    bit done;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = addr;
    @(fabric_sample);
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b at the address phase of %03h", ahb_hreadyout, addr));
    fabric_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'(random_below(1 << 30));
    waits = 0;
    error = 1'b0;
    done = 1'b0;
    while (!done) begin
      @(fabric_sample);
      if (ahb_hresetn !== 1'b1) begin
        fail($sformatf("fabric reset during the transfer to %03h", addr));
        done = 1'b1;
      end else if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        error = ahb_hresp !== 1'b0;
        done = 1'b1;
      end else begin
        waits++;
        if (ahb_hresp !== 1'b0)
          error = 1'b1;
        if (waits > 64) begin
          fail($sformatf("transfer to %03h held for %0d cycles", addr, waits));
          done = 1'b1;
        end
      end
      fabric_step();
    end
    if (write && !error)
      register_model[addr[7:2]] = wdata & register_mask(addr);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(1'b1, addr, value, rdata, error, waits);
    if (error)
      fail($sformatf("ERROR response to a write of %03h", addr));
  endtask

  task automatic check_register(logic [11:0] addr);
    logic [31:0] value;
    bit error;
    int waits;
    ahb_transfer(1'b0, addr, 32'd0, value, error, waits);
    if (error || value !== register_model[addr[7:2]])
      fail($sformatf("register %03h reads %08h (ERROR %b), expected %08h", addr, value, error,
                     register_model[addr[7:2]]));
  endtask

  task automatic check_settings_registers();
    check_register(ADDR_CONTROL);
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 3; r++)
        check_register(ADDR_SIZE + 12'(16 * s + 4 * r));
  endtask

  task automatic wait_settings_idle();
    logic [31:0] value;
    bit error;
    int waits;
    for (int i = 0; i < 64; i++) begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'd0, value, error, waits);
      if (value[0] === 1'b0)
        return;
    end
    fail("STATUS.busy still set after 64 reads");
  endtask

  task automatic write_settings(int index);
    for (int i = 0; i < st_count[index]; i++)
      write_register(st_words[st_offset[index] + i][43:32], st_words[st_offset[index] + i][31:0]);
    wait_settings_idle();
  endtask

  // The counters hold every summary and report since the core reset
  task automatic check_counters();
    logic [31:0] value;
    bit error;
    int waits;
    fabric_step(8);
    ahb_transfer(1'b0, ADDR_SUBFRAMES, 32'd0, value, error, waits);
    if (error || value !== 32'(summaries_seen))
      fail($sformatf("SUBFRAMES reads %08h, expected %0d", value, summaries_seen));
    ahb_transfer(1'b0, ADDR_REPORTS, 32'd0, value, error, waits);
    if (error || value !== 32'(reports_seen))
      fail($sformatf("REPORTS reads %08h, expected %0d", value, reports_seen));
  endtask

  // ---------------------------------------------------------------------------
  // Resets and waits
  // ---------------------------------------------------------------------------

  // Assert between edges, away from the sampling point, for the minimum number of edges
  task automatic pulse_core_reset(int edges = CORE_RESET_EDGES);
    @(posedge clk_core);
    #(1.5 + random_fraction() * (CORE_PERIOD - 3.0));
    rst_core_n = 1'b0;
    copy_rise_time = -1.0;
    repeat (edges) @(posedge clk_core);
    #(1.5 + random_fraction() * (CORE_PERIOD - 3.0));
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic assert_fabric_reset();
    ahb_hresetn = 1'b0;
    copy_rise_time = -1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    reset_register_model();
  endtask

  // Assert at any point of the cycle and release just after an edge. With first_access, write and read
  // back a size register in the first two transfers after the release.
  task automatic pulse_fabric_reset(int cycles = FABRIC_RESET_CYCLES, bit first_access = 1'b0);
    logic [31:0] value;
    bit error;
    int waits;
    @(posedge clk_fabric);
    #(1.5 + random_fraction() * (FABRIC_PERIOD - 3.0));
    assert_fabric_reset();
    fabric_step(cycles);
    ahb_hresetn = 1'b1;
    fabric_release_time = $realtime;
    if (first_access) begin
      ahb_transfer(1'b1, ADDR_SIZE + 12'h074, 32'hFFFF_FFFF, value, error, waits);
      if (error)
        fail("ERROR response to the write in the first cycle after the fabric reset");
      check_register(ADDR_SIZE + 12'h074);
      note($sformatf("write in the first cycle after the fabric reset held for %0d cycles", waits));
      write_register(ADDR_SIZE + 12'h074, 32'h0);
    end
  endtask

  // Note the first rise of the core's settings copy after the last reset was asserted
  always @(posedge copy_valid) begin
    if (copy_rise_time < 0.0)
      copy_rise_time = $realtime;
  end

  // The core copy of the settings must be valid again within the bound after both resets
  task automatic time_copy();
    realtime released;
    realtime taken;
    released = (core_release_time > fabric_release_time) ? core_release_time : fabric_release_time;
    while ($realtime < released + 4.0 * COPY_BOUND && copy_rise_time < 0.0)
      #(0.1);
    taken = copy_rise_time - released;
    if (copy_rise_time < 0.0) begin
      fail($sformatf("settings copy not valid %0.1f ns after both resets", $realtime - released));
    end else begin
      copies_timed++;
      if (taken > copy_worst)
        copy_worst = taken;
      if (taken > COPY_BOUND)
        fail($sformatf("settings copy valid %0.1f ns after both resets, over %0.1f ns", taken, COPY_BOUND));
    end
  endtask

  task automatic wait_idle(int limit_cycles);
    longint start;
    start = core_cycle;
    while (job_head != job_tail || stream_busy || pend_head != pend_tail) begin
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%0d subframes queued and %0d summaries missing after %0d cycles",
                       job_tail - job_head, pend_tail - pend_head, limit_cycles));
        finish_run();
      end
      core_step();
    end
  endtask

  task automatic wait_beat(int beat);
    while (!(stream_busy && current_beat >= beat))
      core_step();
  endtask

  // Offer a one-beat subframe once the core reset has acted, so that it waits for the first cycle after the
  // reset, where the ingress takes and discards it
  task automatic core_reset_with_first_beat();
    fork
      pulse_core_reset();
      begin
        wait (reset_stage2 == 1'b0);
        send(SF_FLUSH, EX_FLUSH);
      end
    join
  endtask

  // Check that llr_ready rose at the third edge after the pin's release, and reset the count
  function automatic void check_ready_edges(string phase);
    if (first_ready_edges != 1)
      fail($sformatf("%s: llr_ready rose %0d edges after the synchronizer released the core, expected 1",
                     phase, first_ready_edges));
    first_ready_edges = -1;
  endfunction

  task automatic decode_sweep(int expect0, int expect1 = -1);
    send(SF_SWEEP, expect0, expect1);
    wait_idle(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  int current_settings = ST_SWEEP_A;

  // Name a reset kind without ?: between string literals, which Verilator pads
  function automatic string reset_name(int kind);
    string name;
    name = "both";
    if (kind == 0)
      name = "core";
    else if (kind == 1)
      name = "fabric";
    return name;
  endfunction

  function automatic int sweep_expect();
    return (current_settings == ST_SWEEP_A) ? EX_SWEEP_A : EX_SWEEP_B;
  endfunction

  // Both resets from the start state, released at their minimum lengths in the order that the seed picks,
  // with a beat and a register write waiting for the first cycle after each
  task automatic power_up();
    int order;
    order = seed % 3;
    fork
      begin
        wait (core_acted);
        copy_rise_time = -1.0;
        send(SF_FLUSH, EX_FLUSH);
      end
      begin
        if (order == 2)
          core_step(10);
        pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
      end
      begin
        if (order == 1)
          core_step(10);
        @(posedge clk_core);
        #(1.5 + random_fraction() * (CORE_PERIOD - 3.0));
        repeat (CORE_RESET_EDGES - 1) @(posedge clk_core);
        #(1.5 + random_fraction() * (CORE_PERIOD - 3.0));
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
    join
    if (order == 0)
      note("both resets released together at their minimum lengths");
    else if (order == 1)
      note("both resets released at their minimum lengths, the fabric reset first");
    else
      note("both resets released at their minimum lengths, the core reset first");
    time_copy();
    wait_idle(4000);
    check_ready_edges("power-up");
    check_settings_registers();
    write_settings(ST_SWEEP_A);
    current_settings = ST_SWEEP_A;
    decode_sweep(EX_SWEEP_A);
    check_counters();
  endtask

  // Core reset alone while a subframe streams and while one decodes, then decoding with the settings that
  // the core copies again without a register write, and register reads while the core is in reset
  task automatic run_core();
    logic [31:0] value;
    bit error;
    int waits;
    for (int round = 0; round < 4; round++) begin
      note($sformatf("phase: core reset alone while a subframe streams, round %0d", round));
      ready_percent = 60 + 10 * round;
      send(SF_SWEEP, sweep_expect());
      wait_beat(1 + random_below(30));
      fork
        pulse_core_reset();
        begin
          fabric_step(2);
          check_register(ADDR_SIZE5);
          check_register(ADDR_CONTROL);
        end
      join
      time_copy();
      wait_idle(40000);
      check_ready_edges("core reset while streaming");
      decode_sweep(sweep_expect());
      check_counters();

      note($sformatf("phase: core reset alone while a subframe decodes, round %0d", round));
      ready_percent = (round % 2 == 1) ? 20 : 100;
      send(SF_SWEEP, sweep_expect());
      while (pend_head == pend_tail || stream_busy)
        core_step();
      core_step(random_below(400));
      core_reset_with_first_beat();
      time_copy();
      ready_percent = 100;
      wait_idle(40000);
      check_ready_edges("core reset while decoding");
      decode_sweep(sweep_expect());
      check_counters();
    end

    // A core reset while each engine fetches, so that the reset meets fetch grants at every engine pin
    for (int engine = 0; engine < 4; engine++) begin
      for (int offset = 0; offset < 4; offset++) begin
        note($sformatf("phase: core reset %0d cycles after a fetch grant to engine %0d", offset, engine));
        send(SF_SWEEP, sweep_expect());
        while (engine_req_ready[engine] !== 1'b1 && (job_head != job_tail || stream_busy || pend_head != pend_tail))
          core_step();
        if (engine_req_ready[engine] !== 1'b1)
          fail($sformatf("engine %0d fetched nothing for subframe sweep", engine));
        repeat (offset) @(posedge clk_core);
        core_reset_with_first_beat();
        time_copy();
        wait_idle(40000);
        check_ready_edges("core reset while an engine fetches");
        decode_sweep(sweep_expect());
        check_counters();
      end
    end

    // Test mode takes the engines' resets straight from the pin
    note("phase: core reset in test mode");
    test_mode = 1'b1;
    core_step(3);
    core_reset_with_first_beat();
    core_step(4);
    test_mode = 1'b0;
    core_step(2);
    wait_idle(4000);
    first_ready_edges = -1;
    decode_sweep(sweep_expect());
    check_counters();
  endtask

  // Fabric reset alone while a subframe decodes and the core runs on, then a subframe with the reset values
  task automatic run_fabric();
    for (int round = 0; round < 4; round++) begin
      note($sformatf("phase: fabric reset alone while a subframe decodes, round %0d", round));
      send(SF_SWEEP, sweep_expect());
      while (pend_head == pend_tail || stream_busy)
        core_step();
      core_step(random_below(200));
      pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
      time_copy();
      wait_idle(40000);
      check_settings_registers();
      decode_sweep(EX_SWEEP_RESET);
      check_counters();
      write_settings(ST_SWEEP_A);
      current_settings = ST_SWEEP_A;
    end

    // A subframe that streams across the fabric reset is handed over after the copy of the reset values,
    // or before the reset has reached the core, so either set of settings is correct
    note("phase: fabric reset while a subframe streams");
    send(SF_SWEEP, EX_SWEEP_A, EX_SWEEP_RESET);
    wait_beat(1 + random_below(30));
    pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
    time_copy();
    wait_idle(40000);
    decode_sweep(EX_SWEEP_RESET);
    check_counters();
    write_settings(ST_SWEEP_A);
  endtask

  // Both resets at their minimum lengths, the fabric one moved from three cycles before to three after
  task automatic run_both();
    for (int shift = -4; shift <= 4; shift++) begin
      note($sformatf("phase: both resets, fabric reset %0d core cycles after the core reset", shift));
      send(SF_SWEEP, sweep_expect());
      while (pend_head == pend_tail || stream_busy)
        core_step();
      core_step(random_below(200));
      fork
        begin
          if (shift < 0)
            core_step(-shift);
          core_reset_with_first_beat();
        end
        begin
          if (shift > 0)
            core_step(shift);
          pulse_fabric_reset(FABRIC_RESET_CYCLES, 1'b1);
        end
      join
      time_copy();
      wait_idle(40000);
      check_ready_edges("both resets");
      check_settings_registers();
      decode_sweep(EX_SWEEP_RESET);
      check_counters();
      write_settings(ST_SWEEP_A);
      current_settings = ST_SWEEP_A;
    end
  endtask

  // A reset in each core cycle of the settings copy that a write starts
  task automatic run_sweep_write();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        note($sformatf("phase: %s reset %0d core cycles after a write", reset_name(kind), offset));
        current_settings = (current_settings == ST_SWEEP_A) ? ST_SWEEP_B : ST_SWEEP_A;
        write_register(ADDR_SIZE5, (current_settings == ST_SWEEP_B) ? 32'h0000_2B01 : 32'h0000_2B00);
        repeat (offset) @(posedge clk_core);
        case (kind)
          0: core_reset_with_first_beat();
          1: pulse_fabric_reset();
          default:
            fork
              core_reset_with_first_beat();
              pulse_fabric_reset();
            join
        endcase
        time_copy();
        wait_idle(4000);
        wait_settings_idle();
        if (kind == 0) begin
          check_ready_edges("core reset after a write");
          decode_sweep(sweep_expect());
        end else begin
          check_settings_registers();
          decode_sweep(EX_SWEEP_RESET);
          write_settings(ST_SWEEP_A);
          current_settings = ST_SWEEP_A;
        end
        check_counters();
      end
    end
  endtask

  // A reset in each core cycle of the copy that the core asks for after its own reset
  task automatic run_sweep_copy();
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        note($sformatf("phase: %s reset %0d core cycles after a core reset", reset_name(kind), offset));
        core_reset_with_first_beat();
        repeat (offset) @(posedge clk_core);
        if (kind == 0) begin
          core_reset_with_first_beat();
        end else begin
          pulse_fabric_reset();
        end
        time_copy();
        wait_idle(4000);
        wait_settings_idle();
        check_ready_edges("reset during the core's copy");
        if (kind == 0) begin
          decode_sweep(sweep_expect());
        end else begin
          check_settings_registers();
          decode_sweep(EX_SWEEP_RESET);
          write_settings(ST_SWEEP_A);
          current_settings = ST_SWEEP_A;
        end
        check_counters();
      end
    end
  endtask

  // A reset in each core cycle of the counter update that a summary starts, which crosses to the fabric clock
  task automatic run_sweep_count();
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < COUNT_SWEEP_CYCLES; offset++) begin
        note($sformatf("phase: %s reset %0d core cycles after a summary", reset_name(kind), offset));
        send(SF_SWEEP, sweep_expect());
        wait_idle(40000);
        repeat (offset) @(posedge clk_core);
        if (kind == 0)
          core_reset_with_first_beat();
        else
          pulse_fabric_reset();
        time_copy();
        wait_idle(4000);
        check_counters();
        if (kind == 1) begin
          write_settings(ST_SWEEP_A);
          current_settings = ST_SWEEP_A;
        end
      end
    end
    decode_sweep(sweep_expect());
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "power";
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + 1);
    fabric_phase = 0.3 + random_fraction() * (FABRIC_PERIOD - 0.6);
    reset_register_model();
    $display("bd2_reset: test %s seed %0d fabric phase %0.3f ns", test_name, seed, fabric_phase);

    load_subframe(SF_FLUSH, "flush");
    load_subframe(SF_SWEEP, "sweep");
    load_expect(EX_FLUSH, "flush_any");
    load_expect(EX_SWEEP_A, "sweep_sweep_a");
    load_expect(EX_SWEEP_B, "sweep_sweep_b");
    load_expect(EX_SWEEP_RESET, "sweep_reset");
    load_settings(ST_SWEEP_A, "sweep_a");
    load_settings(ST_SWEEP_B, "sweep_b");

    fork
      begin
        #(3000000.0);
        fail("watchdog after 3 ms");
        finish_run();
      end
    join_none

    power_up();
    if (test_name == "core")
      run_core();
    else if (test_name == "fabric")
      run_fabric();
    else if (test_name == "both")
      run_both();
    else if (test_name == "sweep_write")
      run_sweep_write();
    else if (test_name == "sweep_copy")
      run_sweep_copy();
    else if (test_name == "sweep_count")
      run_sweep_count();
    else if (test_name != "power")
      fail($sformatf("unknown test %s", test_name));

    $display("%s%s", $sformatf("bd2_reset: FIGURE subframes_checked %0d aborted %0d ", subframes_checked, aborted_seen),
             $sformatf("engine_samples %0d copies_timed %0d copy_worst_ns %0.1f", engine_checks, copies_timed,
                       copy_worst));
    finish_run();
  end

endmodule
