// Capture bus stages

module bd_capture_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [3:0]   in_tag,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [3:0]   out_tag,
  output logic [127:0] out_data
);

  logic         stage1_valid;
  logic [3:0]   stage1_tag;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic [3:0]   stage2_tag;
  logic [127:0] stage2_data;

  // Valid stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Tag and data stages
  always_ff @(posedge clk) begin
    stage1_tag <= in_tag;
    stage1_data <= in_data;
    stage2_tag <= stage1_tag;
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_tag = stage2_tag;
  assign out_data = stage2_data;

endmodule
