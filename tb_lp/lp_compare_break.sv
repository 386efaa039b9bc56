// Broken revision for the comparison's self-test

`timescale 1ns / 1ps

module hutt_engine (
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

  localparam int NONE = 0;
  localparam int DATA_BIT = 1;
  localparam int LATE_VALID = 2;
  localparam int IDLE_DATA = 3;
  localparam int RESET_HOLD = 4;

  logic        core_fetch_req_valid;
  logic [9:0]  core_fetch_req_addr;
  logic        core_res_valid;
  logic [47:0] core_res_data;
  logic        late_res_valid = 1'b0;
  logic [47:0] late_res_data = '0;
  logic [2:0]  held_valid = '0;
  logic        core_cand_ready;
  int fault = NONE;

  lpbroken_hutt_engine core (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_se         (test_se),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .cand_ready      (core_cand_ready),
    .fetch_req_valid (core_fetch_req_valid),
    .fetch_req_addr  (core_fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .res_valid       (core_res_valid),
    .res_data        (core_res_data),
    .res_ready       (res_ready)
  );

  // Pick the fault
  initial begin
    string name;
    if (!$value$plusargs("lp_fault=%s", name)) begin
      name = "";
    end
    case (name)
      "data_bit": fault = DATA_BIT;
      "late_valid": fault = LATE_VALID;
      "idle_data": fault = IDLE_DATA;
      "reset_hold": fault = RESET_HOLD;
      default: fault = NONE;
    endcase
    $display("lp_compare: broken revision, fault '%s'", name);
  end

  // Delay the result by one cycle, and keep the valid pins of the cycle before
  always @(posedge clk_core) begin
    late_res_valid <= core_res_valid;
    late_res_data <= core_res_data;
    held_valid <= {core_cand_ready, core_fetch_req_valid, core_res_valid};
  end

  // Apply the fault at the pins. An idle-data fault changes data only where no valid qualifies it, and a held
  // reset keeps each valid pin of the cycle before in the first cycle of a reset, as a lost reset would.
  always_comb begin
    cand_ready = core_cand_ready;
    fetch_req_valid = core_fetch_req_valid;
    fetch_req_addr = core_fetch_req_addr;
    res_valid = core_res_valid;
    res_data = core_res_data;
    case (fault)
      DATA_BIT: res_data[20] = core_res_data[20] ^ core_res_valid;
      LATE_VALID: begin
        res_valid = late_res_valid;
        res_data = late_res_data;
      end
      IDLE_DATA: begin
        if (!core_fetch_req_valid) begin
          fetch_req_addr = ~core_fetch_req_addr;
        end
        if (!core_res_valid) begin
          res_data = ~core_res_data;
        end
      end
      RESET_HOLD: begin
        if (!rst_core_n) begin
          {cand_ready, fetch_req_valid, res_valid} = {core_cand_ready, core_fetch_req_valid, core_res_valid} | held_valid;
        end
      end
      default: ;
    endcase
  end

endmodule
