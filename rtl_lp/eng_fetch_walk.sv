// Dematch fetch walk

module eng_fetch_walk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_se,
  input  logic       load,
  input  logic       step,
  input  logic [8:0] stream_length,
  input  logic [9:0] llr_count,
  input  logic [9:0] beat_base,
  output logic       valid,
  output logic [5:0] group,
  output logic [9:0] address,
  output logic [2:0] offset,
  output logic [7:0] lane_mask,
  output logic       group_end
);

  logic        walk_enable;
  logic        walk_clk;
  logic        second;
  logic [2:0]  group_span;
  logic [2:0]  rep_span;
  logic [9:0]  group_address;
  logic [9:0]  rep_address;
  logic [10:0] group_left_ahead;
  logic [10:0] group_remaining_ahead;
  logic [10:0] rep_remaining_ahead;

  logic        two_beats;
  logic        next_rep_valid;
  logic [3:0]  next_offset_sum;
  logic [9:0]  next_rep_address;
  logic [2:0]  next_rep_span;
  logic        next_group_valid;
  logic [2:0]  next_group_span;
  logic [2:0]  next_group_rep_span;

  // Clip a remaining count to a lane span
  function automatic logic [2:0] clip_span(input logic [2:0] span, input logic [10:0] remaining);
    if (remaining[10:3] != 8'd0 || remaining[2:0] >= span) begin
      return span;
    end
    return remaining[2:0];
  endfunction

  // Find the second beat of a repetition
  assign two_beats = ({1'b0, offset} + {1'b0, rep_span}) >= 4'd8;

  // Step to the next repetition of the group. The counts are kept one step ahead, so that
  // every choice below comes straight from registers.
  assign next_rep_valid = !rep_remaining_ahead[10];
  assign next_offset_sum = {1'b0, offset} + {1'b0, stream_length[2:0]};
  assign next_rep_address = rep_address + {4'd0, stream_length[8:3]} + {9'd0, next_offset_sum[3]};
  assign next_rep_span = clip_span(group_span, rep_remaining_ahead);

  // Step to the next group of eight positions
  assign group_end = (second || !two_beats) && !next_rep_valid;
  assign next_group_valid = !group_left_ahead[10] && !group_remaining_ahead[10];
  assign next_group_span = clip_span(3'd7, group_left_ahead);
  assign next_group_rep_span = clip_span(next_group_span, group_remaining_ahead);

  // Gate the walk registers
  assign walk_enable = load | (step & valid);

  hutt_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (test_se),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      second <= 1'b0;
      group <= 6'd0;
      offset <= 3'd0;
      group_span <= 3'd0;
      rep_span <= 3'd0;
      group_left_ahead <= 11'd0;
      group_remaining_ahead <= 11'd0;
      rep_remaining_ahead <= 11'd0;
    end else if (load) begin
      valid <= 1'b1;
      second <= 1'b0;
      group <= 6'd0;
      offset <= 3'd0;
      group_span <= 3'd7;
      rep_span <= 3'd7;
      group_left_ahead <= {2'b00, stream_length} - 11'd9;
      group_remaining_ahead <= {1'b0, llr_count} - 11'd9;
      rep_remaining_ahead <= {1'b0, llr_count} - {2'b00, stream_length} - 11'd1;
    end else if (step && valid) begin
      if (!second && two_beats) begin
        second <= 1'b1;
      end else if (next_rep_valid) begin
        second <= 1'b0;
        offset <= next_offset_sum[2:0];
        rep_span <= next_rep_span;
        rep_remaining_ahead <= rep_remaining_ahead - {2'b00, stream_length};
      end else begin
        valid <= next_group_valid;
        second <= 1'b0;
        group <= group + 6'd1;
        offset <= 3'd0;
        group_span <= next_group_span;
        rep_span <= next_group_rep_span;
        group_left_ahead <= group_left_ahead - 11'd8;
        group_remaining_ahead <= group_remaining_ahead - 11'd8;
        rep_remaining_ahead <= group_remaining_ahead - {2'b00, stream_length};
      end
    end
  end

  // Step the beat addresses
  always_ff @(posedge walk_clk) begin
    if (load) begin
      address <= beat_base;
      group_address <= beat_base;
      rep_address <= beat_base;
    end else if (step && valid) begin
      if (!second && two_beats) begin
        address <= rep_address + 10'd1;
      end else if (next_rep_valid) begin
        rep_address <= next_rep_address;
        address <= next_rep_address;
      end else begin
        group_address <= group_address + 10'd1;
        rep_address <= group_address + 10'd1;
        address <= group_address + 10'd1;
      end
    end
  end

  // Select the lanes that this beat feeds
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] position;
      position = 4'(lane) + {1'b0, offset};
      lane_mask[lane] = (3'(lane) <= rep_span) && (position[3] == second);
    end
  end

endmodule
