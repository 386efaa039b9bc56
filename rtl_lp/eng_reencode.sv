// Re-encoding and correlation

module eng_reencode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_se,
  input  logic               clear,
  input  logic               bit_valid,
  input  logic               decoded_bit,
  input  logic               bit_last,
  input  logic               term_enable,
  input  logic               accumulate,
  input  logic [29:0]        soft_values,
  input  logic               divide,
  output logic [8:0]         mismatches,
  output logic [9:0]         metric,
  output logic               done
);

  logic signed [18:0] correlation;
  logic [17:0] magnitude;
  logic [6:0]  window;
  logic [5:0]  head;
  logic [2:0]  head_count;
  logic [2:0]  tail_count;
  logic [2:0]  coded;
  logic signed [12:0] correlation_term;
  logic [11:0] magnitude_term;
  logic [1:0]  mismatch_term;
  logic        score_enable;
  logic        score_clk;

  // Count the head bits and the tail shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= 3'd0;
      tail_count <= 3'd0;
    end else if (clear) begin
      head_count <= 3'd0;
      tail_count <= 3'd0;
    end else begin
      if (bit_valid && head_count != 3'd6) begin
        head_count <= head_count + 3'd1;
      end
      if (bit_valid && bit_last) begin
        tail_count <= 3'd6;
      end else if (tail_count != 3'd0) begin
        tail_count <= tail_count - 3'd1;
      end
    end
  end

  // Gate the window and the sums
  assign score_enable = clear | bit_valid | tail_count != 3'd0 | term_enable | accumulate;

  hutt_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (test_se),
    .gated_clk   (score_clk)
  );

  // Shift the encoder window
  // Bits arrive from c(D-1) down to c(0). Window bit j holds c(k + j) after c(k) has entered, which is
  // the register of the encoder at step k + 6. The six head bits c(D-1)..c(D-6) are kept and shifted
  // in again behind c(0) to close the tail-biting wrap for steps 5..0.
  always_ff @(posedge score_clk) begin
    if (bit_valid) begin
      window <= {window[5:0], decoded_bit};
      if (head_count != 3'd6) begin
        head <= {head[4:0], decoded_bit};
      end
    end else if (tail_count != 3'd0) begin
      window <= {window[5:0], head[5]};
      head <= {head[4:0], head[5]};
    end
  end

  // Encode one step again
  assign coded[0] = ^(window & 7'o133);
  assign coded[1] = ^(window & 7'o171);
  assign coded[2] = ^(window & 7'o165);

  // Weigh the three soft values of the step
  always_ff @(posedge score_clk) begin
    if (term_enable) begin
      logic signed [12:0] correlation_sum;
      logic [11:0] magnitude_sum;
      logic [1:0] mismatch_sum;
      correlation_sum = 13'sd0;
      magnitude_sum = 12'd0;
      mismatch_sum = 2'd0;
      for (int stream = 0; stream < 3; stream++) begin
        logic signed [9:0] value;
        logic signed [10:0] extended;
        value = soft_values[10*stream +: 10];
        extended = 11'(value);
        if (coded[stream]) begin
          correlation_sum = correlation_sum - 13'(extended);
        end else begin
          correlation_sum = correlation_sum + 13'(extended);
        end
        magnitude_sum = magnitude_sum + 12'(value[9] ? -extended : extended);
        if ((coded[stream] && value > 10'sd0) || (!coded[stream] && value < 10'sd0)) begin
          mismatch_sum = mismatch_sum + 2'd1;
        end
      end
      correlation_term <= correlation_sum;
      magnitude_term <= magnitude_sum;
      mismatch_term <= mismatch_sum;
    end
  end

  // Accumulate over the candidate
  always_ff @(posedge score_clk) begin
    if (clear) begin
      correlation <= 19'sd0;
      magnitude <= 18'd0;
      mismatches <= 9'd0;
    end else if (accumulate) begin
      correlation <= correlation + 19'(correlation_term);
      magnitude <= magnitude + {6'd0, magnitude_term};
      mismatches <= mismatches + {7'd0, mismatch_term};
    end
  end

  // Divide for the metric
  eng_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_se     (test_se),
    .start       (divide),
    .correlation (correlation),
    .magnitude   (magnitude),
    .metric      (metric),
    .done        (done)
  );

endmodule
