// Branch metric unit

module eng_bmu (
  input  logic            clk,
  input  logic            load,
  input  logic            zero,
  input  logic            swap,
  input  logic [29:0]     soft_values,
  output logic [7:0][7:0] branch_metric
);

  logic [5:0] zero_cost [3];
  logic [5:0] one_cost [3];
  logic [7:0][7:0] metric_next;

  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    logic signed [9:0] value;
    logic signed [5:0] clipped;

    // Clip the soft value to -31..31
    assign value = soft_values[10*stream +: 10];
    assign clipped = value > 10'sd31 ? 6'sd31 : value < -10'sd31 ? -6'sd31 : value[5:0];

    // Form the costs of a coded 0 and a coded 1
    assign zero_cost[stream] = 6'd31 - clipped;
    assign one_cost[stream] = 6'd31 + clipped;
  end

  // Sum the metric of every coded triple, bit s of the index being coded bit s
  always_comb begin
    for (int code = 0; code < 8; code++) begin
      logic [7:0] metric_sum;
      metric_sum = 8'd0;
      for (int stream = 0; stream < 3; stream++) begin
        metric_sum = metric_sum + {2'd0, code[stream] ? one_cost[stream] : zero_cost[stream]};
      end
      metric_next[code] = metric_sum;
    end
  end

  // Register the metrics of a step
  // The swap serves the second half of a two-cycle step, where every target state has input 1 and so
  // every coded triple is complemented.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int code = 0; code < 8; code++) begin
        branch_metric[code] <= zero ? 8'd0 : metric_next[code];
      end
    end else if (swap) begin
      for (int code = 0; code < 8; code++) begin
        branch_metric[code] <= branch_metric[7 - code];
      end
    end
  end

endmodule
