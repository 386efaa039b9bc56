// Top reset X check testbench

`timescale 1ns / 1ps

module reset_xcheck_top_tb;

  localparam real CORE_HALF_PERIOD = 3.75;
  localparam real FABRIC_HALF_PERIOD = 5.0;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  wire [35:0] scan_out;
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

  // Keep every input quiet, with the report consumer ready
  hutt_bd dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .test_se       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .llr_valid     (1'b0),
    .llr_ready     (llr_ready),
    .llr_data      (48'd0),
    .llr_last      (1'b0),
    .llr_subframe  (4'd0),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (1'b1),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .cap_in_valid  (1'b0),
    .cap_in_tag    (4'd0),
    .cap_in_data   (128'd0),
    .cap_out_valid (cap_out_valid),
    .cap_out_tag   (cap_out_tag),
    .cap_out_data  (cap_out_data),
    .ahb_hresetn   (ahb_hresetn),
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

  // Start the fabric clock off the core clock's phase
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;
  end

  bit apply_reset = 1'b1;
  int core_reset_cycles = 4;
  int fabric_reset_cycles = 3;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  bit failed = 1'b0;
  int core_checks = 0;
  int fabric_checks = 0;
  int report_words = 0;
  int summary_words = 0;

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

  // Sample the core outputs in the middle of every clk_core cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      check_known("llr_ready", llr_ready);
      check_known("rpt_tvalid", rpt_tvalid);
      check_known("rpt_tlast", rpt_tlast);
      check_known("cap_out_valid", cap_out_valid);
      if (rpt_tvalid && $isunknown(rpt_tdata)) begin
        fail($sformatf("rpt_tdata is %h while rpt_tvalid is high", rpt_tdata));
      end
      if (cap_out_valid && $isunknown({cap_out_tag, cap_out_data})) begin
        fail("cap_out_tag or cap_out_data is unknown while cap_out_valid is high");
      end
      if (rpt_tvalid && rpt_tlast) begin
        summary_words++;
      end else if (rpt_tvalid) begin
        report_words++;
      end
    end
  end

  // Sample the register port in the middle of every clk_fabric cycle
  always @(negedge clk_fabric) begin
    if (fabric_checking) begin
      fabric_checks++;
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
    end
  end

  initial begin
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
      $display("reset_xcheck: both resets stay released from the start");
    end
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));

    // Assert both resets, then release the fabric reset just after a clk_fabric edge
    rst_core_n = !apply_reset;
    ahb_hresetn = !apply_reset;
    fork
      begin
        repeat (core_reset_cycles - 1) @(posedge clk_core);
        core_checking = 1'b1;
        @(posedge clk_core);
        #2 rst_core_n = 1'b1;
      end
      begin
        repeat (fabric_reset_cycles - 1) @(posedge clk_fabric);
        fabric_checking = 1'b1;
        @(posedge clk_fabric);
        #0.5 ahb_hresetn = 1'b1;
      end
    join
    if (apply_reset) begin
      $display("reset_xcheck: rst_core_n held for %0d clk_core cycles, ahb_hresetn for %0d clk_fabric cycles",
               core_reset_cycles, fabric_reset_cycles);
    end

    // Run with quiet inputs
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 100 == 0) begin
        $display("reset_xcheck: %0d clk_core cycles after the release, all known", cycle);
      end
    end

    $display("reset_xcheck: llr_ready, rpt_tvalid, rpt_tlast and cap_out_valid known at %0d clk_core samples",
             core_checks);
    $display("reset_xcheck: ahb_hreadyout and ahb_hresp known at %0d clk_fabric samples", fabric_checks);
    $display("reset_xcheck: rpt_tdata known on %0d summary and %0d report words", summary_words, report_words);
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
