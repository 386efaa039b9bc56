// Metric divider

module eng_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_se,
  input  logic               start,
  input  logic signed [18:0] correlation,
  input  logic [17:0]        magnitude,
  output logic [9:0]         metric,
  output logic               done
);

  logic [17:0] divisor;
  logic [19:0] divisor_triple;
  logic [17:0] remainder;
  logic [7:0]  quotient;
  logic        score_zero;
  logic        score_full;
  logic [2:0]  count;
  logic [19:0] shifted;
  logic [20:0] minus_one;
  logic [20:0] minus_two;
  logic [20:0] minus_three;
  logic [1:0]  digit;
  logic [17:0] remainder_next;
  logic        divide_enable;
  logic        divide_clk;

  // Take two quotient bits a cycle
  assign shifted = {remainder, 2'b00};
  assign minus_one = {1'b0, shifted} - {3'd0, divisor};
  assign minus_two = {1'b0, shifted} - {2'd0, divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

  assign digit = !minus_three[20] ? 2'd3 : !minus_two[20] ? 2'd2 : !minus_one[20] ? 2'd1 : 2'd0;
  assign remainder_next = !minus_three[20] ? minus_three[17:0]
                        : !minus_two[20] ? minus_two[17:0]
                        : !minus_one[20] ? minus_one[17:0]
                        : shifted[17:0];

  // Gate the divider registers
  assign divide_enable = start | count != 3'd0;

  hutt_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (test_se),
    .gated_clk   (divide_clk)
  );

  // Load the operands and the special cases
  // A correlation equal to the magnitude sum gives 1024, which saturates, so the division itself
  // only sees C < S and needs ten quotient bits.
  always_ff @(posedge divide_clk) begin
    if (start) begin
      divisor <= magnitude;
      divisor_triple <= {2'd0, magnitude} + {1'b0, magnitude, 1'b0};
      remainder <= correlation[17:0];
      score_zero <= (magnitude == 18'd0) || (correlation <= 19'sd0);
      score_full <= correlation >= signed'({1'b0, magnitude});
    end else if (count != 3'd0) begin
      remainder <= remainder_next;
      quotient <= {quotient[5:0], digit};
    end
  end

  // Count five iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        count <= 3'd5;
      end else if (count != 3'd0) begin
        count <= count - 3'd1;
      end
      done <= count == 3'd1;
    end
  end

  // Saturate and register the result
  always_ff @(posedge divide_clk) begin
    if (count == 3'd1) begin
      if (score_zero) begin
        metric <= 10'd0;
      end else if (score_full) begin
        metric <= 10'd1023;
      end else begin
        metric <= {quotient, digit};
      end
    end
  end

endmodule
