// Survivor traceback

module eng_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic        emit,
  input  logic        last,
  input  logic [31:0] low_decisions,
  input  logic [31:0] high_decisions,
  output logic        high_ahead,
  output logic        bit_valid,
  output logic        decoded_bit,
  output logic        bit_last
);

  logic [5:0] state;
  logic       decision;

  // Pick the decision of the current state
  assign decision = state[5] ? high_decisions[state[4:0]] : low_decisions[state[4:0]];

  // Walk to the predecessor
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= 6'd0;
    end else if (step) begin
      state <= {state[4:0], decision};
    end
  end

  // Look three steps ahead
  assign high_ahead = state[2];

  // Emit the decision as a bit
  // The decision read at step t becomes the top state bit six steps further down, so it is the
  // decoded bit of step t - 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_last <= 1'b0;
    end else begin
      bit_valid <= step & emit;
      bit_last <= step & emit & last;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      decoded_bit <= decision;
    end
  end

endmodule
