// Low-power engine reset X check testbench

`timescale 1ns / 1ps

module reset_xcheck_engine_lp_tb;

  localparam real HALF_PERIOD = 3.75;
  localparam int RESET_CYCLES = 4;
  localparam int DESCRIPTOR_CREDITS = 2;
  localparam int CANDIDATES = 14;
  localparam int RESET_AFTER_RESULTS = 3;
  localparam int STALL_CYCLES = 6000;
  localparam int DRAIN_CYCLES = 200;
  localparam int POISON_CYCLE = 300;

  // Descriptors {format01a, length, size, level, cce}, chosen to reach the shortest and the longest trellis,
  // every level and both format flags
  function automatic logic [19:0] descriptor(input int index);
    case (index)
      0: return {1'b0, 7'd20, 3'd1, 2'd0, 7'd0};
      1: return {1'b0, 7'd112, 3'd2, 2'd3, 7'd8};
      2: return {1'b0, 7'd0, 3'd3, 2'd2, 7'd4};
      3: return {1'b1, 7'd61, 3'd4, 2'd1, 7'd2};
      4: return {1'b1, 7'd43, 3'd5, 2'd2, 7'd100};
      5: return {1'b0, 7'd7, 3'd6, 2'd0, 7'd17};
      6: return {1'b1, 7'd27, 3'd0, 2'd3, 7'd104};
      7: return {1'b0, 7'd96, 3'd7, 2'd0, 7'd112};
      8: return {1'b1, 7'd15, 3'd1, 2'd1, 7'd30};
      9: return {1'b0, 7'd55, 3'd2, 2'd2, 7'd60};
      10: return {1'b1, 7'd112, 3'd3, 2'd0, 7'd45};
      11: return {1'b0, 7'd11, 3'd4, 2'd3, 7'd16};
      12: return {1'b1, 7'd35, 3'd5, 2'd1, 7'd110};
      default: return {1'b0, 7'd72, 3'd6, 2'd2, 7'd88};
    endcase
  endfunction

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  wire [5:0] scan_out;
  logic cand_valid = 1'b0;
  logic [19:0] cand_data = 'x;
  wire cand_ready;
  wire fetch_req_valid;
  wire [9:0] fetch_req_addr;
  logic fetch_req_ready = 1'b0;
  logic fetch_rsp_valid = 1'b0;
  logic [47:0] fetch_rsp_data = 'x;
  wire res_valid;
  wire [47:0] res_data;
  logic res_ready = 1'b0;

  // Hold the scan and test pins in functional mode
  hutt_engine dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_se         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .cand_ready      (cand_ready),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;

  bit apply_reset = 1'b1;
  bit checking = 1'b0;
  bit failed = 1'b0;
  int checks = 0;
  int seed = 1;
  int unsigned random_state = 32'h1234_5678;

  task automatic fail(input string what);
    if (!failed) begin
      $display("reset_xcheck: FAIL %s at %0.2f ns", what, $realtime);
      failed = 1'b1;
      $finish;
    end
  endtask

  task automatic check_known(input string name, input bit unknown);
    if (unknown) begin
      fail($sformatf("%s is unknown", name));
    end
  endtask

  // Check one memory macro: its enables always, its address and written bits at every access
  task automatic check_memory(input string name, input logic a_men, input logic a_wen, input logic a_ren,
                              input logic [7:0] a_addr, input logic [31:0] a_din, input logic [31:0] a_bm,
                              input logic b_men, input logic b_wen, input logic b_ren, input logic [7:0] b_addr,
                              input logic [31:0] b_din, input logic [31:0] b_bm);
    check_known({name, " A_MEN, A_WEN or A_REN"}, $isunknown({a_men, a_wen, a_ren}));
    check_known({name, " B_MEN, B_WEN or B_REN"}, $isunknown({b_men, b_wen, b_ren}));
    if (a_men) begin
      check_known({name, " A_ADDR at an access"}, $isunknown(a_addr));
      if (a_wen) begin
        check_known({name, " A_BM at a write"}, $isunknown(a_bm));
        check_known({name, " A_DIN at a write"}, $isunknown(a_din & a_bm));
      end
    end
    if (b_men) begin
      check_known({name, " B_ADDR at an access"}, $isunknown(b_addr));
      if (b_wen) begin
        check_known({name, " B_BM at a write"}, $isunknown(b_bm));
        check_known({name, " B_DIN at a write"}, $isunknown(b_din & b_bm));
      end
    end
  endtask

  // The control registers, clock gates and memories of the RTL under test
  `include "reset_xcheck_engine_lp_watch.svh"

  function automatic int unsigned random_next();
    int unsigned value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_next() % limit);
  endfunction

  // Sample outputs and watched state in the middle of every cycle
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      check_known("cand_ready", $isunknown(cand_ready));
      check_known("fetch_req_valid", $isunknown(fetch_req_valid));
      check_known("res_valid", $isunknown(res_valid));
      if (fetch_req_valid === 1'b1) begin
        check_known("fetch_req_addr while fetch_req_valid is high", $isunknown(fetch_req_addr));
      end
      if (res_valid === 1'b1) begin
        check_known("res_data while res_valid is high", $isunknown(res_data));
      end
      check_watched();
    end
  end

  // Top side of the three handshakes
  int cycle = 0;
  int descriptor_credits = DESCRIPTOR_CREDITS;
  int descriptors_sent = 0;
  int request_due [$];
  int response_due [$];
  int result_credits_due [$];
  int results = 0;
  int results_expected = 0;
  int fetch_requests = 0;
  int last_progress = 0;
  bit traffic = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    if (traffic) begin

      // Send a descriptor against a credit, with unknown data while none is sent
      if (cand_ready === 1'b1) begin
        descriptor_credits++;
      end
      if (descriptor_credits > 0 && descriptors_sent < CANDIDATES && random_below(4) == 0) begin
        cand_valid <= 1'b1;
        cand_data <= descriptor(descriptors_sent);
        descriptors_sent++;
        descriptor_credits--;
        results_expected++;
      end else begin
        cand_valid <= 1'b0;
        cand_data <= 'x;
      end

      // Take each request, return its credit a few cycles later and answer it in order, with unknown data
      // between the responses
      if (fetch_req_valid === 1'b1) begin
        fetch_requests++;
        request_due.push_back(cycle + 1 + random_below(4));
        last_progress = cycle;
      end
      if (request_due.size() > 0 && request_due[0] <= cycle) begin
        void'(request_due.pop_front());
        fetch_req_ready <= 1'b1;
        response_due.push_back(cycle + 3 + random_below(6));
      end else begin
        fetch_req_ready <= 1'b0;
      end
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        void'(response_due.pop_front());
        fetch_rsp_valid <= 1'b1;
        fetch_rsp_data <= {16'(random_next()), 32'(random_next())};
      end else begin
        fetch_rsp_valid <= 1'b0;
        fetch_rsp_data <= 'x;
      end

      // Take each result and hold back its credit for a while
      if (res_valid === 1'b1) begin
        results++;
        last_progress = cycle;
        result_credits_due.push_back(cycle + random_below(2) * random_below(400));
      end
      if (result_credits_due.size() > 0 && result_credits_due[0] <= cycle) begin
        void'(result_credits_due.pop_front());
        res_ready <= 1'b1;
      end else begin
        res_ready <= 1'b0;
      end
    end
  end

  // Drop the top side's state at a reset, as the top does
  task automatic clear_top();
    traffic = 1'b0;
    cand_valid <= 1'b0;
    cand_data <= 'x;
    fetch_req_ready <= 1'b0;
    fetch_rsp_valid <= 1'b0;
    fetch_rsp_data <= 'x;
    res_ready <= 1'b0;
    descriptor_credits = DESCRIPTOR_CREDITS;
    request_due.delete();
    response_due.delete();
    result_credits_due.delete();
  endtask

  // Assert the reset and release it just after an edge, as the top does
  task automatic reset_engine(input bit assert_it);
    @(posedge clk_core);
    #0.5 rst_core_n = !assert_it;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.5 rst_core_n = 1'b1;
  endtask

  // Put an unknown into one watched register, which the check must report
  initial begin
    if ($test$plusargs("poison")) begin
      wait (checking);
      repeat (POISON_CYCLE) @(posedge clk_core);
      #0.5 poison_watched();
      $display("reset_xcheck: %s made unknown", POISON_NAME);
    end
  end

  initial begin
    int lost;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    end
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
      $display("reset_xcheck: rst_core_n stays released from the start");
    end
    $display("reset_xcheck: watching %0d control registers (%0d bits), %0d clock gates and %0d memories",
             WATCH_REGISTERS, WATCH_BITS, WATCH_GATES, WATCH_MEMORIES);

    // Reset from a four-state start, then check every cycle
    fork
      begin
        repeat (RESET_CYCLES - 1) @(posedge clk_core);
        checking = 1'b1;
      end
      reset_engine(apply_reset);
    join
    if (apply_reset) begin
      $display("reset_xcheck: rst_core_n held for %0d clk_core cycles", RESET_CYCLES);
    end

    // Run candidates through all three handshakes, and reset the engine while it works on some
    traffic = 1'b1;
    last_progress = cycle;
    while (results < RESET_AFTER_RESULTS && cycle - last_progress < STALL_CYCLES) begin
      @(posedge clk_core);
    end
    if (results < RESET_AFTER_RESULTS) begin
      fail($sformatf("traffic stalled with %0d results before the reset", results));
    end
    repeat (random_below(300)) @(posedge clk_core);
    lost = results_expected - results;
    $display("reset_xcheck: cycle %0d, reset with %0d results outstanding after %0d fetch requests",
             cycle, lost, fetch_requests);
    clear_top();
    results_expected = results;
    reset_engine(1'b1);
    repeat (2) @(posedge clk_core);
    traffic = 1'b1;
    last_progress = cycle;

    // Finish the list and drain
    while ((descriptors_sent < CANDIDATES || results < results_expected) && cycle - last_progress < STALL_CYCLES) begin
      @(posedge clk_core);
    end
    if (results < results_expected) begin
      fail($sformatf("traffic stalled with %0d of %0d results", results, results_expected));
    end
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    $display("reset_xcheck: %0d candidates, %0d results, %0d fetch requests, known at %0d clk_core samples",
             descriptors_sent, results, fetch_requests, checks);
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
