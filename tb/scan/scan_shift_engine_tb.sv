// Engine scan shift testbench

`timescale 1ns / 10ps

module scan_shift_engine_tb;

  localparam int CHAINS = 6;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD = 20.0;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cand_ready;
  wire fetch_req_valid;
  wire [9:0] fetch_req_addr;
  wire res_valid;
  wire [47:0] res_data;

  // Hold the engine in shift mode with its functional inputs quiet
  hutt_engine dut (
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .test_se         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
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

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: +pattern, +trace and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    // Shift on clk_core, logging scan_out ahead of every rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $fdisplay(trace, "clk_core %0d %b", cycle, scan_out);
      if (cycle % 200 == 0) begin
        $display("scan_shift: clk_core cycle %0d of %0d", cycle, cycles);
      end
      #(HALF_PERIOD - 1.0);
      clk_core = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
    end

    $fdisplay(trace, "done");
    $fclose(trace);
    $display("scan_shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
