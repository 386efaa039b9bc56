// Engine reset X check testbench

`timescale 1ns / 1ps

module reset_xcheck_engine_tb;

  localparam real HALF_PERIOD = 3.75;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  wire [5:0] scan_out;
  wire cand_ready;
  wire fetch_req_valid;
  wire [9:0] fetch_req_addr;
  wire res_valid;
  wire [47:0] res_data;

  // Keep every input quiet
  hutt_engine dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_se         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .cand_valid      (1'b0),
    .cand_data       (20'd0),
    .cand_ready      (cand_ready),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (1'b0),
    .fetch_rsp_valid (1'b0),
    .fetch_rsp_data  (48'd0),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (1'b0)
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;

  bit apply_reset = 1'b1;
  bit checking = 1'b0;
  bit failed = 1'b0;
  int checks = 0;

  task automatic fail(input string what);
    if (!failed) begin
      $display("reset_xcheck: FAIL %s at %0.2f ns", what, $realtime);
      failed = 1'b1;
      $finish;
    end
  endtask

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  // Sample the outputs in the middle of every cycle
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      check_known("cand_ready", cand_ready);
      check_known("fetch_req_valid", fetch_req_valid);
      check_known("res_valid", res_valid);
      if (fetch_req_valid && $isunknown(fetch_req_addr)) begin
        fail("fetch_req_addr is unknown while fetch_req_valid is high");
      end
      if (res_valid && $isunknown(res_data)) begin
        fail("res_data is unknown while res_valid is high");
      end
    end
  end

  initial begin
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
      $display("reset_xcheck: rst_core_n stays released from the start");
    end

    // Assert the reset and release it just after an edge, as the top does
    rst_core_n = !apply_reset;
    repeat (RESET_CYCLES - 1) @(posedge clk_core);
    checking = 1'b1;
    @(posedge clk_core);
    #0.5 rst_core_n = 1'b1;
    if (apply_reset) begin
      $display("reset_xcheck: rst_core_n held for %0d clk_core cycles", RESET_CYCLES);
    end

    // Run with quiet inputs
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 100 == 0) begin
        $display("reset_xcheck: %0d clk_core cycles after the release, all known", cycle);
      end
    end

    $display("reset_xcheck: cand_ready, fetch_req_valid and res_valid known at %0d clk_core samples", checks);
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
