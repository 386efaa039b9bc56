// Top scan shift testbench

`timescale 1ns / 10ps

module scan_shift_top_tb;

  localparam int CHAINS = 36;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD = 20.0;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire llr_ready;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  wire cap_out_valid;
  wire [3:0] cap_out_tag;
  wire [127:0] cap_out_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Hold the top in shift mode with both resets released and every other input quiet
  hutt_bd dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
    .test_se       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .llr_valid     (1'b0),
    .llr_ready     (llr_ready),
    .llr_data      (48'd0),
    .llr_last      (1'b0),
    .llr_subframe  (4'd0),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (1'b0),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .cap_in_valid  (1'b0),
    .cap_in_tag    (4'd0),
    .cap_in_data   (128'd0),
    .cap_out_valid (cap_out_valid),
    .cap_out_tag   (cap_out_tag),
    .cap_out_data  (cap_out_data),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_haddr     (12'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  // Shift with one clock running, logging scan_out ahead of every rising edge. The other clock stays
  // low, so a chain that mixes the two domains cannot pass in either phase.
  task automatic shift(input string clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #1;
      $fdisplay(trace, "%s %0d %b", clock, cycle, scan_out);
      if (cycle % 200 == 0) begin
        $display("scan_shift: %s cycle %0d of %0d", clock, cycle, cycles);
      end
      #(HALF_PERIOD - 1.0);
      if (clock == "clk_core") begin
        clk_core = 1'b1;
      end else begin
        clk_fabric = 1'b1;
      end
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: +pattern, +trace and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    shift("clk_core");
    shift("clk_fabric");

    $fdisplay(trace, "done");
    $fclose(trace);
    $display("scan_shift: %0d cycles shifted on each clock", cycles);
    $finish;
  end

endmodule
