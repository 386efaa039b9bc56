// Decoder engine

module hutt_engine #(
  parameter int ACS_UNITS = 64
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_se,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  input  logic        cand_valid,
  input  logic [19:0] cand_data,
  output logic        cand_ready,

  output logic        fetch_req_valid,
  output logic [9:0]  fetch_req_addr,
  input  logic        fetch_req_ready,
  input  logic        fetch_rsp_valid,
  input  logic [47:0] fetch_rsp_data,

  output logic        res_valid,
  output logic [47:0] res_data,
  input  logic        res_ready
);

  logic        reset_release;
  logic        rst_n;

  logic        cand_valid_q;
  logic [19:0] cand_data_q;
  logic        fetch_req_ready_q;
  logic        fetch_rsp_valid_q;
  logic [47:0] fetch_rsp_data_q;
  logic        res_ready_q;

  logic        dematch_start;
  logic        dematch_slot;
  logic [6:0]  dematch_cce;
  logic [1:0]  dematch_level;
  logic [6:0]  dematch_length;
  logic        dematch_done;

  logic        decoder_start;
  logic        decoder_slot;
  logic [7:0]  decoder_length;
  logic        decoder_done;
  logic [15:0] decoder_residue;
  logic        decoder_first_bit;
  logic [9:0]  decoder_metric;
  logic [8:0]  decoder_mismatches;

  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic [31:0] buffer_write_mask;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 6'd0;

  // Re-time the reset release so that the reset tree inside the engine gets a whole cycle.
  // Scan tests drive the reset straight from the pin.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_release <= 1'b0;
    end else begin
      reset_release <= 1'b1;
    end
  end

  assign rst_n = test_mode ? rst_core_n : reset_release;

  // Capture the inputs at the pins. These registers leave reset a cycle before the rest, so that an
  // item sent in the first cycle after the release is still taken.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cand_valid_q <= 1'b0;
      fetch_req_ready_q <= 1'b0;
      fetch_rsp_valid_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      fetch_req_ready_q <= fetch_req_ready;
      fetch_rsp_valid_q <= fetch_rsp_valid;
      res_ready_q <= res_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    cand_data_q <= cand_data;
    fetch_rsp_data_q <= fetch_rsp_data;
  end

  // Sequence the candidates
  eng_ctrl u_ctrl (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_se            (test_se),
    .cand_valid         (cand_valid_q),
    .cand_data          (cand_data_q),
    .cand_ready         (cand_ready),
    .dematch_start      (dematch_start),
    .dematch_slot       (dematch_slot),
    .dematch_cce        (dematch_cce),
    .dematch_level      (dematch_level),
    .dematch_length     (dematch_length),
    .dematch_done       (dematch_done),
    .decoder_start      (decoder_start),
    .decoder_slot       (decoder_slot),
    .decoder_length     (decoder_length),
    .decoder_done       (decoder_done),
    .decoder_residue    (decoder_residue),
    .decoder_first_bit  (decoder_first_bit),
    .decoder_metric     (decoder_metric),
    .decoder_mismatches (decoder_mismatches),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_ready          (res_ready_q)
  );

  // Fetch and combine the candidate LLRs
  eng_dematch u_dematch (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_se              (test_se),
    .start                (dematch_start),
    .slot                 (dematch_slot),
    .cce                  (dematch_cce),
    .level                (dematch_level),
    .length               (dematch_length),
    .done                 (dematch_done),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_addr       (fetch_req_addr),
    .fetch_req_ready      (fetch_req_ready_q),
    .fetch_rsp_valid      (fetch_rsp_valid_q),
    .fetch_rsp_data       (fetch_rsp_data_q),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_mask    (buffer_write_mask)
  );

  // Hold two candidates
  hutt_sram_2p u_candidate_buffer (
    .clk           (clk_core),
    .test_se       (test_se),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .write_mask    (buffer_write_mask),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // Decode the filled slot
  eng_decoder #(
    .ACS_UNITS (ACS_UNITS)
  ) u_decoder (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .test_se             (test_se),
    .test_mode           (test_mode),
    .start               (decoder_start),
    .slot                (decoder_slot),
    .length              (decoder_length),
    .busy                (),
    .done                (decoder_done),
    .residue             (decoder_residue),
    .metric              (decoder_metric),
    .mismatches          (decoder_mismatches),
    .first_bit           (decoder_first_bit),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data)
  );

endmodule
