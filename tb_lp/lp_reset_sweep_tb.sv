// Engine reset sweep testbench

`timescale 1ns / 1ps

module lp_reset_sweep_tb;

  localparam real HALF_PERIOD = 3.75;
  localparam int RESET_CYCLES = 4;
  localparam int CANDIDATES = 4;
  localparam int FETCH_LATENCY = 7;
  localparam int RESULT_HOLD = 30;
  localparam int WATCHDOG_CYCLES = 8000;
  localparam int SWEEP_MARGIN = 20;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  wire [5:0] scan_out;
  logic cand_valid = 1'b0;
  logic [19:0] cand_data = '0;
  wire cand_ready;
  wire fetch_req_valid;
  wire [9:0] fetch_req_addr;
  logic fetch_req_ready = 1'b0;
  logic fetch_rsp_valid = 1'b0;
  logic [47:0] fetch_rsp_data = '0;
  wire res_valid;
  wire [47:0] res_data;
  logic res_ready = 1'b0;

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

  // Descriptors {format01a, length, size, level, cce}: two short candidates first, so that results come early
  function automatic logic [19:0] descriptor(input int index);
    case (index)
      0: return {1'b1, 7'd12, 3'd1, 2'd0, 7'd3};
      1: return {1'b0, 7'd20, 3'd2, 2'd1, 7'd10};
      2: return {1'b1, 7'd61, 3'd3, 2'd2, 7'd20};
      default: return {1'b0, 7'd112, 3'd4, 2'd3, 7'd48};
    endcase
  endfunction

  // Beats of the bank, a fixed mix of the address bits
  function automatic logic [47:0] beat(input logic [9:0] address);
    logic [47:0] value;
    value = {address, address, address, address, address[7:0]} ^ 48'h5A3C_96E1_0F87;
    return value * 48'd2654435761;
  endfunction

  // Top side, restarted at every reset
  bit traffic = 1'b0;
  int cycle = 0;
  int sent = 0;
  int credits = 2;
  int results = 0;
  int request_due [$];
  logic [9:0] request_address [$];
  int result_due [$];

  always @(posedge clk_core) begin
    cycle++;
    if (!traffic) begin
      cand_valid <= 1'b0;
      fetch_req_ready <= 1'b0;
      fetch_rsp_valid <= 1'b0;
      res_ready <= 1'b0;
    end else begin

      // Send the descriptors against their credits
      credits += int'(cand_ready);
      if (credits > 0 && sent < CANDIDATES) begin
        cand_valid <= 1'b1;
        cand_data <= descriptor(sent);
        sent++;
        credits--;
      end else begin
        cand_valid <= 1'b0;
      end

      // Return each request's credit at once and answer it a fixed time later
      if (fetch_req_valid) begin
        request_due.push_back(cycle + FETCH_LATENCY);
        request_address.push_back(fetch_req_addr);
      end
      fetch_req_ready <= fetch_req_valid;
      if (request_due.size() > 0 && request_due[0] <= cycle) begin
        void'(request_due.pop_front());
        fetch_rsp_valid <= 1'b1;
        fetch_rsp_data <= beat(request_address.pop_front());
      end else begin
        fetch_rsp_valid <= 1'b0;
      end

      // Hold each result's credit for a while
      if (res_valid) begin
        results++;
        result_due.push_back(cycle + RESULT_HOLD);
      end
      if (result_due.size() > 0 && result_due[0] <= cycle) begin
        void'(result_due.pop_front());
        res_ready <= 1'b1;
      end else begin
        res_ready <= 1'b0;
      end
    end
  end

  // Assert the reset at an edge, as the engine bench does, clear the top side and release it
  task automatic reset_engine();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    traffic = 1'b0;
    sent = 0;
    credits = 2;
    results = 0;
    request_due.delete();
    request_address.delete();
    result_due.delete();
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    traffic = 1'b1;
  endtask

  int span;
  int start;
  int hits_cand_ready = 0;
  int hits_fetch_req_valid = 0;
  int hits_res_valid = 0;
  int errors = 0;

  initial begin

    // Find the cycle of the second result without a reset
    reset_engine();
    start = cycle;
    while (results < 2 && cycle - start < WATCHDOG_CYCLES) begin
      @(posedge clk_core);
    end
    if (results < 2) begin
      $display("ERROR no second result in %0d cycles", WATCHDOG_CYCLES);
      errors++;
    end
    span = cycle - start + SWEEP_MARGIN;
    $display("reset sweep: second result %0d cycles after the traffic starts, sweeping %0d offsets", cycle - start,
             span);

    // Reset the engine at every offset from the start of the traffic, the valid pins high or low
    for (int offset = 0; offset < span && errors == 0; offset++) begin
      reset_engine();
      repeat (offset) @(posedge clk_core);
      @(negedge clk_core);
      hits_cand_ready += int'(cand_ready);
      hits_fetch_req_valid += int'(fetch_req_valid);
      hits_res_valid += int'(res_valid);
      if (offset % 100 == 0) begin
        $display("reset sweep: offset %0d of %0d", offset, span);
      end
    end
    reset_engine();

    // Check that the reset met every valid pin high
    $display("reset sweep: a reset met cand_ready high %0d times, fetch_req_valid %0d times, res_valid %0d times",
             hits_cand_ready, hits_fetch_req_valid, hits_res_valid);
    if (hits_cand_ready == 0 || hits_fetch_req_valid == 0 || hits_res_valid == 0) begin
      $display("ERROR the sweep left a valid pin untested");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
