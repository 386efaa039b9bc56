// Add-compare-select array

module eng_acs #(
  parameter int ACS_UNITS = 64
) (
  input  logic                 clk,
  input  logic                 path_metric_clk,
  input  logic                 staging_clk,
  input  logic                 clear,
  input  logic [7:0][7:0]      branch_metric,
  output logic [ACS_UNITS-1:0] decisions
);

  logic [63:0][11:0] path_metric;
  logic [ACS_UNITS-1:0][11:0] survivor_metric;
  logic [ACS_UNITS-1:0] decision;

  // Compute the coded triple of input b from state S, bit s for generator s
  function automatic int coded_bits(int input_bit, int state);
    logic [6:0] register_bits;
    register_bits = {input_bit[0], state[5:0]};
    return {29'd0, ^(register_bits & 7'o165), ^(register_bits & 7'o171), ^(register_bits & 7'o133)};
  endfunction

  // Place one unit for each target state 0..ACS_UNITS-1
  // Every generator taps the oldest register bit, so the odd predecessor sees the complemented triple.
  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_unit
    localparam int EVEN_STATE = 2 * (unit % 32);
    localparam int CODE = coded_bits(unit / 32, EVEN_STATE);

    eng_acs_unit u_unit (
      .even_metric     (path_metric[EVEN_STATE]),
      .odd_metric      (path_metric[EVEN_STATE + 1]),
      .even_branch     (branch_metric[CODE]),
      .odd_branch      (branch_metric[7 - CODE]),
      .survivor_metric (survivor_metric[unit]),
      .decision        (decision[unit])
    );
  end

  // Register the path metrics
  if (ACS_UNITS == 64) begin : g_full_step
    always_ff @(posedge path_metric_clk) begin
      for (int state = 0; state < 64; state++) begin
        path_metric[state] <= clear ? 12'd0 : survivor_metric[state];
      end
    end
  end else begin : g_half_step
    logic [31:0][11:0] staging_metric;

    // Hold states 0..31 until the second half of the step has read the old metrics
    always_ff @(posedge staging_clk) begin
      staging_metric <= survivor_metric;
    end

    always_ff @(posedge path_metric_clk) begin
      for (int state = 0; state < 32; state++) begin
        path_metric[state] <= clear ? 12'd0 : staging_metric[state];
        path_metric[state + 32] <= clear ? 12'd0 : survivor_metric[state];
      end
    end
  end

  // Register the decisions ahead of the survivor memories
  always_ff @(posedge clk) begin
    decisions <= decision;
  end

endmodule
