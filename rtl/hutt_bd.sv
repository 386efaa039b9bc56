// Hutt-BD blind decoder top

module hutt_bd (
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,
  input  logic          test_se,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  input  logic          llr_valid,
  output logic          llr_ready,
  input  logic [47:0]   llr_data,
  input  logic          llr_last,
  input  logic [3:0]    llr_subframe,

  output logic          rpt_tvalid,
  input  logic          rpt_tready,
  output logic [63:0]   rpt_tdata,
  output logic          rpt_tlast,

  input  logic          cap_in_valid,
  input  logic [3:0]    cap_in_tag,
  input  logic [127:0]  cap_in_data,
  output logic          cap_out_valid,
  output logic [3:0]    cap_out_tag,
  output logic [127:0]  cap_out_data,

  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [11:0]   ahb_haddr,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp
);

  logic          core_reset_sync;
  logic          core_rst_n;

  logic          settings_valid;
  logic [392:0]  settings;
  logic [15:0]   subframes_gray;
  logic [15:0]   reports_gray;

  logic          push_valid;
  logic [63:0]   push_data;
  logic          push_last;
  logic          push_ready;

  logic          write_valid;
  logic          write_bank;
  logic [9:0]    write_beat;
  logic [47:0]   write_data;
  logic          decode_bank;
  logic          decoding;
  logic [3:0]    read_valid;
  logic [31:0]   read_address;
  logic [191:0]  read_data;

  logic          decode_bank_full;
  logic [6:0]    bank_cces;
  logic [3:0]    bank_subframe;
  logic [7:0]    bank_sequence;
  logic          bank_take;
  logic          bank_release;

  logic [319:0]  thresholds;
  logic [6:0]    decode_cces;
  logic [3:0]    decode_subframe;
  logic [7:0]    decode_sequence;
  logic          result_done;
  logic          report_accepted;
  logic          report_valid;
  logic [63:0]   report_data;
  logic          summary_valid;
  logic [63:0]   summary_data;

  logic [3:0]    engine_rst_n;
  logic [3:0]    cand_valid;
  logic [79:0]   cand_data;
  logic [3:0]    cand_ready;
  logic [3:0]    fetch_req_valid;
  logic [39:0]   fetch_req_addr;
  logic [3:0]    fetch_req_ready;
  logic [3:0]    fetch_rsp_valid;
  logic [191:0]  fetch_rsp_data;
  logic [3:0]    res_valid;
  logic [191:0]  res_data;
  logic [3:0]    res_ready;

  logic [3:0]    dispatch_valid;
  logic [19:0]   dispatch_data;
  logic [3:0]    credit_return;
  logic [3:0]    request_valid;
  logic [39:0]   request_address;
  logic [3:0]    request_pop;
  logic [3:0]    response_valid;
  logic [191:0]  response_data;
  logic [3:0]    result_valid;
  logic [191:0]  result_data;
  logic [3:0]    result_pop;

  // Synchronize the core reset
  hutt_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_reset_sync)
  );

  // Take the reset from the pin in test mode
  assign core_rst_n = test_mode ? rst_core_n : core_reset_sync;

  // Registers and settings crossing
  bd_regs u_regs (
    .clk_fabric     (clk_fabric),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .test_se        (test_se),
    .settings_valid (settings_valid),
    .settings       (settings),
    .subframes_gray (subframes_gray),
    .reports_gray   (reports_gray)
  );

  // Capture bus stages
  bd_capture_pipe u_capture_pipe (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (cap_in_valid),
    .in_tag    (cap_in_tag),
    .in_data   (cap_in_data),
    .out_valid (cap_out_valid),
    .out_tag   (cap_out_tag),
    .out_data  (cap_out_data)
  );

  // LLR ingress and bank states
  bd_ingress u_ingress (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .llr_last         (llr_last),
    .llr_subframe     (llr_subframe),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_beat       (write_beat),
    .write_data       (write_data),
    .decode_bank      (decode_bank),
    .bank_take        (bank_take),
    .bank_release     (bank_release),
    .decode_bank_full (decode_bank_full),
    .bank_cces        (bank_cces),
    .bank_subframe    (bank_subframe),
    .bank_sequence    (bank_sequence)
  );

  // Soft buffer
  bd_soft_buffer u_soft_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_beat   (write_beat),
    .write_data   (write_data),
    .decode_bank  (decode_bank),
    .decoding     (decoding),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Fetch network
  bd_fetch u_fetch (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_pop     (request_pop),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_data       (read_data),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  // Candidate scheduler
  bd_scheduler u_scheduler (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_se          (test_se),
    .settings_valid   (settings_valid),
    .settings         (settings),
    .decode_bank      (decode_bank),
    .decoding         (decoding),
    .decode_bank_full (decode_bank_full),
    .bank_cces        (bank_cces),
    .bank_subframe    (bank_subframe),
    .bank_sequence    (bank_sequence),
    .bank_take        (bank_take),
    .bank_release     (bank_release),
    .credit_return    (credit_return),
    .dispatch_valid   (dispatch_valid),
    .dispatch_data    (dispatch_data),
    .thresholds       (thresholds),
    .decode_cces      (decode_cces),
    .decode_subframe  (decode_subframe),
    .decode_sequence  (decode_sequence),
    .result_done      (result_done),
    .report_accepted  (report_accepted),
    .report_pending   (report_valid),
    .summary_valid    (summary_valid),
    .summary_data     (summary_data),
    .push_ready       (push_ready)
  );

  // Result validator
  bd_validator u_validator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_pop      (result_pop),
    .thresholds      (thresholds),
    .decode_cces     (decode_cces),
    .decode_subframe (decode_subframe),
    .decode_sequence (decode_sequence),
    .result_done     (result_done),
    .report_accepted (report_accepted),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .push_ready      (push_ready)
  );

  // Merge reports and summaries
  assign push_valid = report_valid | summary_valid;
  assign push_data = summary_valid ? summary_data : report_data;
  assign push_last = summary_valid;

  // Report queue and stream
  bd_report u_report (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_last      (push_last),
    .push_ready     (push_ready),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tready     (rpt_tready),
    .rpt_tdata      (rpt_tdata),
    .rpt_tlast      (rpt_tlast),
    .subframes_gray (subframes_gray),
    .reports_gray   (reports_gray)
  );

  // Engine port registers
  bd_engine_port u_engine_port_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .engine_rst_n    (engine_rst_n[0]),
    .cand_valid      (cand_valid[0]),
    .cand_data       (cand_data[19:0]),
    .cand_ready      (cand_ready[0]),
    .fetch_req_valid (fetch_req_valid[0]),
    .fetch_req_addr  (fetch_req_addr[9:0]),
    .fetch_req_ready (fetch_req_ready[0]),
    .fetch_rsp_valid (fetch_rsp_valid[0]),
    .fetch_rsp_data  (fetch_rsp_data[47:0]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[47:0]),
    .res_ready       (res_ready[0]),
    .dispatch_valid  (dispatch_valid[0]),
    .dispatch_data   (dispatch_data),
    .credit_return   (credit_return[0]),
    .request_valid   (request_valid[0]),
    .request_address (request_address[9:0]),
    .request_pop     (request_pop[0]),
    .response_valid  (response_valid[0]),
    .response_data   (response_data[47:0]),
    .result_valid    (result_valid[0]),
    .result_data     (result_data[47:0]),
    .result_pop      (result_pop[0])
  );

  bd_engine_port u_engine_port_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .engine_rst_n    (engine_rst_n[1]),
    .cand_valid      (cand_valid[1]),
    .cand_data       (cand_data[39:20]),
    .cand_ready      (cand_ready[1]),
    .fetch_req_valid (fetch_req_valid[1]),
    .fetch_req_addr  (fetch_req_addr[19:10]),
    .fetch_req_ready (fetch_req_ready[1]),
    .fetch_rsp_valid (fetch_rsp_valid[1]),
    .fetch_rsp_data  (fetch_rsp_data[95:48]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[95:48]),
    .res_ready       (res_ready[1]),
    .dispatch_valid  (dispatch_valid[1]),
    .dispatch_data   (dispatch_data),
    .credit_return   (credit_return[1]),
    .request_valid   (request_valid[1]),
    .request_address (request_address[19:10]),
    .request_pop     (request_pop[1]),
    .response_valid  (response_valid[1]),
    .response_data   (response_data[95:48]),
    .result_valid    (result_valid[1]),
    .result_data     (result_data[95:48]),
    .result_pop      (result_pop[1])
  );

  bd_engine_port u_engine_port_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .engine_rst_n    (engine_rst_n[2]),
    .cand_valid      (cand_valid[2]),
    .cand_data       (cand_data[59:40]),
    .cand_ready      (cand_ready[2]),
    .fetch_req_valid (fetch_req_valid[2]),
    .fetch_req_addr  (fetch_req_addr[29:20]),
    .fetch_req_ready (fetch_req_ready[2]),
    .fetch_rsp_valid (fetch_rsp_valid[2]),
    .fetch_rsp_data  (fetch_rsp_data[143:96]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[143:96]),
    .res_ready       (res_ready[2]),
    .dispatch_valid  (dispatch_valid[2]),
    .dispatch_data   (dispatch_data),
    .credit_return   (credit_return[2]),
    .request_valid   (request_valid[2]),
    .request_address (request_address[29:20]),
    .request_pop     (request_pop[2]),
    .response_valid  (response_valid[2]),
    .response_data   (response_data[143:96]),
    .result_valid    (result_valid[2]),
    .result_data     (result_data[143:96]),
    .result_pop      (result_pop[2])
  );

  bd_engine_port u_engine_port_3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .engine_rst_n    (engine_rst_n[3]),
    .cand_valid      (cand_valid[3]),
    .cand_data       (cand_data[79:60]),
    .cand_ready      (cand_ready[3]),
    .fetch_req_valid (fetch_req_valid[3]),
    .fetch_req_addr  (fetch_req_addr[39:30]),
    .fetch_req_ready (fetch_req_ready[3]),
    .fetch_rsp_valid (fetch_rsp_valid[3]),
    .fetch_rsp_data  (fetch_rsp_data[191:144]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[191:144]),
    .res_ready       (res_ready[3]),
    .dispatch_valid  (dispatch_valid[3]),
    .dispatch_data   (dispatch_data),
    .credit_return   (credit_return[3]),
    .request_valid   (request_valid[3]),
    .request_address (request_address[39:30]),
    .request_pop     (request_pop[3]),
    .response_valid  (response_valid[3]),
    .response_data   (response_data[191:144]),
    .result_valid    (result_valid[3]),
    .result_data     (result_data[191:144]),
    .result_pop      (result_pop[3])
  );

  // Decoder engines
  hutt_engine u_engine_0 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_rst_n[0]),
    .test_se         (test_se),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .cand_valid      (cand_valid[0]),
    .cand_data       (cand_data[19:0]),
    .cand_ready      (cand_ready[0]),
    .fetch_req_valid (fetch_req_valid[0]),
    .fetch_req_addr  (fetch_req_addr[9:0]),
    .fetch_req_ready (fetch_req_ready[0]),
    .fetch_rsp_valid (fetch_rsp_valid[0]),
    .fetch_rsp_data  (fetch_rsp_data[47:0]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[47:0]),
    .res_ready       (res_ready[0])
  );

  hutt_engine u_engine_1 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_rst_n[1]),
    .test_se         (test_se),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .cand_valid      (cand_valid[1]),
    .cand_data       (cand_data[39:20]),
    .cand_ready      (cand_ready[1]),
    .fetch_req_valid (fetch_req_valid[1]),
    .fetch_req_addr  (fetch_req_addr[19:10]),
    .fetch_req_ready (fetch_req_ready[1]),
    .fetch_rsp_valid (fetch_rsp_valid[1]),
    .fetch_rsp_data  (fetch_rsp_data[95:48]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[95:48]),
    .res_ready       (res_ready[1])
  );

  hutt_engine u_engine_2 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_rst_n[2]),
    .test_se         (test_se),
    .test_mode       (test_mode),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .cand_valid      (cand_valid[2]),
    .cand_data       (cand_data[59:40]),
    .cand_ready      (cand_ready[2]),
    .fetch_req_valid (fetch_req_valid[2]),
    .fetch_req_addr  (fetch_req_addr[29:20]),
    .fetch_req_ready (fetch_req_ready[2]),
    .fetch_rsp_valid (fetch_rsp_valid[2]),
    .fetch_rsp_data  (fetch_rsp_data[143:96]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[143:96]),
    .res_ready       (res_ready[2])
  );

  hutt_engine u_engine_3 (
    .clk_core        (clk_core),
    .rst_core_n      (engine_rst_n[3]),
    .test_se         (test_se),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .cand_valid      (cand_valid[3]),
    .cand_data       (cand_data[79:60]),
    .cand_ready      (cand_ready[3]),
    .fetch_req_valid (fetch_req_valid[3]),
    .fetch_req_addr  (fetch_req_addr[39:30]),
    .fetch_req_ready (fetch_req_ready[3]),
    .fetch_rsp_valid (fetch_rsp_valid[3]),
    .fetch_rsp_data  (fetch_rsp_data[191:144]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[191:144]),
    .res_ready       (res_ready[3])
  );

  // Tie off the top's own chains until scan insertion
  assign scan_out[35:24] = 12'd0;

endmodule
