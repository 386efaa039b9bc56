// Revision against the late change

`timescale 1ns / 1ps

module lp_compare_shadow (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        test_se,
  input logic        test_mode,
  input logic [5:0]  scan_in,
  input logic        cand_valid,
  input logic [19:0] cand_data,
  input logic        fetch_req_ready,
  input logic        fetch_rsp_valid,
  input logic [47:0] fetch_rsp_data,
  input logic        res_ready,
  input logic [5:0]  scan_out,
  input logic        cand_ready,
  input logic        fetch_req_valid,
  input logic [9:0]  fetch_req_addr,
  input logic        res_valid,
  input logic [47:0] res_data
);

  wire [5:0]  reference_scan_out;
  wire        reference_cand_ready;
  wire        reference_fetch_req_valid;
  wire [9:0]  reference_fetch_req_addr;
  wire        reference_res_valid;
  wire [47:0] reference_res_data;

  // The late change's engine, renamed, on the same input pins
  lpref_hutt_engine reference (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_se         (test_se),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (reference_scan_out),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .cand_ready      (reference_cand_ready),
    .fetch_req_valid (reference_fetch_req_valid),
    .fetch_req_addr  (reference_fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .res_valid       (reference_res_valid),
    .res_data        (reference_res_data),
    .res_ready       (res_ready)
  );

  longint cycle = 0;
  longint compared = 0;
  longint addresses = 0;
  longint results = 0;
  bit reset_seen = 1'b0;
  bit differed = 1'b0;

  // Count the edges, and start comparing once the reset has acted
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      reset_seen = 1'b1;
    end
  end

  task automatic differ(input string pin, input logic [47:0] revision, input logic [47:0] reference);
    $display("LP_COMPARE DIFF clk_core cycle %0d pin %s revision %0h reference %0h", cycle, pin, revision, reference);
    differed = 1'b1;
    $finish;
  endtask

  // Compare in the middle of every cycle
  always @(negedge clk_core) begin
    if (reset_seen && !differed) begin
      compared++;
      if (cand_ready !== reference_cand_ready) begin
        differ("cand_ready", 48'(cand_ready), 48'(reference_cand_ready));
      end else if (fetch_req_valid !== reference_fetch_req_valid) begin
        differ("fetch_req_valid", 48'(fetch_req_valid), 48'(reference_fetch_req_valid));
      end else if (res_valid !== reference_res_valid) begin
        differ("res_valid", 48'(res_valid), 48'(reference_res_valid));
      end else if (scan_out !== reference_scan_out) begin
        differ("scan_out", 48'(scan_out), 48'(reference_scan_out));
      end else begin
        if (reference_fetch_req_valid) begin
          addresses++;
          if (fetch_req_addr !== reference_fetch_req_addr) begin
            differ("fetch_req_addr", 48'(fetch_req_addr), 48'(reference_fetch_req_addr));
          end
        end
        if (reference_res_valid) begin
          results++;
          if (res_data !== reference_res_data) begin
            differ("res_data", res_data, reference_res_data);
          end
        end
      end
    end
  end

  final begin
    $display("LP_COMPARE SUMMARY cycles %0d fetch_req_addr %0d res_data %0d", compared, addresses, results);
  end

endmodule

bind hutt_engine lp_compare_shadow u_lp_compare (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .test_se         (test_se),
  .test_mode       (test_mode),
  .scan_in         (scan_in),
  .cand_valid      (cand_valid),
  .cand_data       (cand_data),
  .fetch_req_ready (fetch_req_ready),
  .fetch_rsp_valid (fetch_rsp_valid),
  .fetch_rsp_data  (fetch_rsp_data),
  .res_ready       (res_ready),
  .scan_out        (scan_out),
  .cand_ready      (cand_ready),
  .fetch_req_valid (fetch_req_valid),
  .fetch_req_addr  (fetch_req_addr),
  .res_valid       (res_valid),
  .res_data        (res_data)
);
