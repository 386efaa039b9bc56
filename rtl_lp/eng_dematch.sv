// Rate dematching into the candidate buffer

module eng_dematch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        start,
  input  logic        slot,
  input  logic [6:0]  cce,
  input  logic [1:0]  level,
  input  logic [6:0]  length,
  output logic        done,

  output logic        fetch_req_valid,
  output logic [9:0]  fetch_req_addr,
  input  logic        fetch_req_ready,
  input  logic        fetch_rsp_valid,
  input  logic [47:0] fetch_rsp_data,

  output logic        buffer_write_enable,
  output logic [7:0]  buffer_write_address,
  output logic [31:0] buffer_write_data,
  output logic [31:0] buffer_write_mask
);

  // Permute the interleaver columns
  function automatic logic [4:0] permutation(input logic [4:0] column);
    case (column)
      5'd0: return 5'd1;
      5'd1: return 5'd17;
      5'd2: return 5'd9;
      5'd3: return 5'd25;
      5'd4: return 5'd5;
      5'd5: return 5'd21;
      5'd6: return 5'd13;
      5'd7: return 5'd29;
      5'd8: return 5'd3;
      5'd9: return 5'd19;
      5'd10: return 5'd11;
      5'd11: return 5'd27;
      5'd12: return 5'd7;
      5'd13: return 5'd23;
      5'd14: return 5'd15;
      5'd15: return 5'd31;
      5'd16: return 5'd0;
      5'd17: return 5'd16;
      5'd18: return 5'd8;
      5'd19: return 5'd24;
      5'd20: return 5'd4;
      5'd21: return 5'd20;
      5'd22: return 5'd12;
      5'd23: return 5'd28;
      5'd24: return 5'd2;
      5'd25: return 5'd18;
      5'd26: return 5'd10;
      5'd27: return 5'd26;
      5'd28: return 5'd6;
      5'd29: return 5'd22;
      5'd30: return 5'd14;
      5'd31: return 5'd30;
      default: return 5'd0;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    LOAD,
    RUN
  } state_t;

  state_t      state;
  logic        buffer_slot;
  logic [6:0]  start_cce;
  logic [1:0]  start_level;
  logic [7:0]  trellis_length;
  logic [8:0]  stream_length;
  logic [9:0]  llr_count;
  logic [9:0]  beat_base;
  logic [2:0]  rows;
  logic [4:0]  dummy_count;
  logic [2:0]  fetch_credits;
  logic [8:0]  padded_length;
  logic        setup_enable;
  logic        setup_clk;

  logic        issue_valid;
  logic [9:0]  issue_address;
  logic        issue_group_end;
  logic [6:0]  issue_lead;
  logic        issue;

  logic        response_valid;
  logic [5:0]  response_group;
  logic [2:0]  response_offset;
  logic [7:0]  response_lane_mask;

  logic        aligned_clk;
  logic [47:0] aligned_llr;
  logic [7:0]  aligned_lanes;
  logic [3:0]  aligned_select;
  logic [9:0]  accumulator [8];
  logic        accumulated_valid;
  logic [5:0]  accumulated_group;
  logic [319:0] bank;
  logic [3:0]  bank_clear;
  logic        bank_fill;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_clk;
  logic [9:0]  sum [8];

  logic [5:0]  write_group;
  logic [3:0]  write_select;
  logic [2:0]  write_lane;
  logic [8:0]  positions_left;
  logic [1:0]  write_stream;
  logic [4:0]  write_column;
  logic [1:0]  write_row;
  logic        group_ready;
  logic        emit;
  logic        last_position;
  logic        last_lane;
  logic [31:0] dummy_column;
  logic [6:0]  bit_index;
  logic [9:0]  write_value;

  logic [4:0]  next_column;
  logic [4:0]  skip_column;
  logic        row_wrap;
  logic        skip_dummy;
  logic [1:0]  advance_stream;
  logic [4:0]  advance_column;
  logic [1:0]  advance_row;

  // Round the trellis length up to whole rows
  assign padded_length = ({1'b0, trellis_length} + 9'd31) & 9'h1e0;

  // Sequence the candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (emit && last_position) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Derive the candidate's sizes
  assign setup_enable = start | state == SETUP;

  hutt_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (test_se),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (state == IDLE && start) begin
      buffer_slot <= slot;
      start_cce <= cce;
      start_level <= level;
      trellis_length <= {1'b0, length} + 8'd16;
    end
    if (state == SETUP) begin
      stream_length <= {trellis_length, 1'b0} + {1'b0, trellis_length};
      llr_count <= 10'd72 << start_level;
      beat_base <= {start_cce, 3'b000} + {3'b000, start_cce};
      rows <= padded_length[7:5];
      dummy_count <= 5'(padded_length - {1'b0, trellis_length});
    end
  end

  // Walk the fetches on the request side
  eng_fetch_walk u_issue_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .load          (state == LOAD),
    .step          (issue),
    .stream_length (stream_length),
    .llr_count     (llr_count),
    .beat_base     (beat_base),
    .valid         (issue_valid),
    .group         (),
    .address       (issue_address),
    .offset        (),
    .lane_mask     (),
    .group_end     (issue_group_end)
  );

  // Issue a request only while the bank of its group is free. Every response is then added on arrival,
  // because responses cannot be held back.
  assign issue = state == RUN && issue_valid && (fetch_credits != 3'd0 || fetch_req_ready) && !issue_lead[6];

  // Count how far the issue walk may run ahead of the write. The count goes negative when the walk
  // reaches a group whose bank is still busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lead <= 7'd0;
    end else if (state == LOAD) begin
      issue_lead <= 7'd3;
    end else begin
      issue_lead <= issue_lead + {6'd0, emit && last_lane} - {6'd0, issue && issue_group_end};
    end
  end

  // Spend a returning credit in the cycle it is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_credits <= 3'd4;
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_credits <= fetch_credits - {2'b00, issue} + {2'b00, fetch_req_ready};
      fetch_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_req_addr <= issue_address;
    end
  end

  // Replay the walk for the responses
  eng_fetch_walk u_response_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .load          (state == LOAD),
    .step          (fetch_rsp_valid),
    .stream_length (stream_length),
    .llr_count     (llr_count),
    .beat_base     (beat_base),
    .valid         (response_valid),
    .group         (response_group),
    .address       (),
    .offset        (response_offset),
    .lane_mask     (response_lane_mask),
    .group_end     ()
  );

  // Align the beat to the lanes of its group, and follow the response walk one cycle late to match
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_lanes <= 8'd0;
      aligned_select <= 4'd0;
      accumulated_valid <= 1'b0;
      accumulated_group <= 6'd0;
    end else begin
      aligned_lanes <= fetch_rsp_valid ? response_lane_mask : 8'd0;
      aligned_select <= 4'b0001 << response_group[1:0];
      if (state == LOAD) begin
        accumulated_valid <= 1'b1;
        accumulated_group <= 6'd0;
      end else begin
        accumulated_valid <= response_valid;
        accumulated_group <= response_group;
      end
    end
  end

  hutt_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (fetch_rsp_valid),
    .test_enable (test_se),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] source;
      source = 3'(lane) + response_offset;
      aligned_llr[6 * lane +: 6] <= fetch_rsp_data[6 * source +: 6];
    end
  end

  // Select the bank with a one-hot code to keep its fanout shallow
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      accumulator[lane] = 10'd0;
      for (int index = 0; index < 4; index++) begin
        accumulator[lane] = accumulator[lane] | (bank[10 * (8 * index + lane) +: 10] & {10{aligned_select[index]}});
      end
    end
  end

  // Add the aligned LLRs with saturation
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [10:0] total;
      total = {accumulator[lane][9], accumulator[lane]} + {{5{aligned_llr[6 * lane + 5]}}, aligned_llr[6 * lane +: 6]};
      if (total[10:9] == 2'b01) begin
        sum[lane] = 10'h1ff;
      end else if (total[10:9] == 2'b10) begin
        sum[lane] = 10'h200;
      end else begin
        sum[lane] = total[9:0];
      end
    end
  end

  // Clear a bank in the cycle after its group is written. Its next group cannot be issued before then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_clear <= 4'd0;
    end else begin
      bank_clear <= emit && last_lane ? write_select : 4'd0;
    end
  end

  // Gate each bank
  assign bank_fill = aligned_lanes != 8'd0;

  for (genvar index = 0; index < 4; index++) begin : g_bank
    logic [79:0] values;

    assign bank_enable[index] = state == SETUP || bank_clear[index] || (bank_fill && aligned_select[index]);

    hutt_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[index]),
      .test_enable (test_se),
      .gated_clk   (bank_clk[index])
    );

    always_ff @(posedge bank_clk[index]) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (state == SETUP) begin
          values[10 * lane +: 10] <= 10'd0;
        end else if (bank_clear[index]) begin
          values[10 * lane +: 10] <= 10'd0;
        end else if (aligned_lanes[lane] && aligned_select[index]) begin
          values[10 * lane +: 10] <= sum[lane];
        end
      end
    end

    assign bank[80 * index +: 80] = values;
  end

  // Mark dummy columns
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      dummy_column[column] = permutation(5'(column)) < dummy_count;
    end
  end

  // Step through the interleaver, skipping dummy positions
  assign row_wrap = 3'(write_row) + 3'd1 == rows;
  assign next_column = write_column + 5'd1;
  assign skip_column = write_column + 5'd2;
  assign skip_dummy = dummy_column[next_column];

  always_comb begin
    advance_stream = write_stream;
    advance_column = write_column;
    advance_row = write_row + 2'd1;
    if (row_wrap) begin
      if (skip_dummy && rows == 3'd1) begin
        advance_column = skip_column;
        advance_row = 2'd0;
        if (write_column >= 5'd30) begin
          advance_stream = write_stream + 2'd1;
        end
      end else begin
        advance_column = next_column;
        advance_row = skip_dummy ? 2'd1 : 2'd0;
        if (write_column == 5'd31) begin
          advance_stream = write_stream + 2'd1;
        end
      end
    end
  end

  // Write one combined value a cycle
  assign group_ready = !accumulated_valid || write_group < accumulated_group;
  assign emit = state == RUN && group_ready;
  assign last_position = positions_left == 9'd0;
  assign last_lane = write_lane == 3'd7 || last_position;
  assign bit_index = {write_row, permutation(write_column)} - {2'b00, dummy_count};
  assign write_value = bank[10 * (8 * write_group[1:0] + write_lane) +: 10];

  // Start the walk at the first position that is not a dummy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= 6'd0;
      write_select <= 4'd0;
      write_lane <= 3'd0;
      positions_left <= 9'd0;
      write_stream <= 2'd0;
      write_column <= 5'd0;
      write_row <= 2'd0;
    end else if (state == LOAD) begin
      write_group <= 6'd0;
      write_select <= 4'b0001;
      write_lane <= 3'd0;
      positions_left <= stream_length - 9'd1;
      write_stream <= 2'd0;
      if (dummy_column[0] && rows == 3'd1) begin
        write_column <= 5'd1;
        write_row <= 2'd0;
      end else begin
        write_column <= 5'd0;
        write_row <= dummy_column[0] ? 2'd1 : 2'd0;
      end
    end else if (emit) begin
      write_lane <= write_lane + 3'd1;
      positions_left <= positions_left - 9'd1;
      write_stream <= advance_stream;
      write_column <= advance_column;
      write_row <= advance_row;
      if (last_lane) begin
        write_group <= write_group + 6'd1;
        write_select <= {write_select[2:0], write_select[3]};
      end
    end
  end

  // Register the buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      buffer_write_enable <= emit;
      done <= emit && last_position;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      buffer_write_address <= {buffer_slot, bit_index};
      buffer_write_data <= {2'b00, write_value, write_value, write_value};
      buffer_write_mask <= {2'b00, {10{write_stream == 2'd2}}, {10{write_stream == 2'd1}}, {10{write_stream == 2'd0}}};
    end
  end

endmodule
