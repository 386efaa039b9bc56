// Engine port registers

module bd_engine_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic        engine_rst_n,
  output logic        cand_valid,
  output logic [19:0] cand_data,
  input  logic        cand_ready,
  input  logic        fetch_req_valid,
  input  logic [9:0]  fetch_req_addr,
  output logic        fetch_req_ready,
  output logic        fetch_rsp_valid,
  output logic [47:0] fetch_rsp_data,
  input  logic        res_valid,
  input  logic [47:0] res_data,
  output logic        res_ready,

  input  logic        dispatch_valid,
  input  logic [19:0] dispatch_data,
  output logic        credit_return,
  output logic        request_valid,
  output logic [9:0]  request_address,
  input  logic        request_pop,
  input  logic        response_valid,
  input  logic [47:0] response_data,
  output logic        result_valid,
  output logic [47:0] result_data,
  input  logic        result_pop
);

  logic        release_engine;

  // Release the engine one cycle after the top
  // Keep this register out of synthesis merging, so that each engine's reset pin has a driver of its own
  // that the flow places beside that pin.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_engine <= 1'b0;
    end else begin
      release_engine <= 1'b1;
    end
  end

  // Bypass the release register in test mode so that scan shifting never resets the engine
  assign engine_rst_n = test_mode ? rst_n : release_engine;

  // Drive and capture the handshake bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      fetch_req_ready <= 1'b0;
      fetch_rsp_valid <= 1'b0;
      res_ready <= 1'b0;
      credit_return <= 1'b0;
      request_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      cand_valid <= dispatch_valid;
      fetch_req_ready <= request_pop;
      fetch_rsp_valid <= response_valid;
      res_ready <= result_pop;
      credit_return <= cand_ready;
      request_valid <= fetch_req_valid;
      result_valid <= res_valid;
    end
  end

  // Drive and capture the data
  always_ff @(posedge clk) begin
    cand_data <= dispatch_data;
    fetch_rsp_data <= response_data;
    request_address <= fetch_req_addr;
    result_data <= res_data;
  end

endmodule
