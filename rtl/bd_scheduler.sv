// Candidate scheduler

module bd_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         settings_valid,
  input  logic [392:0] settings,

  output logic         decode_bank,
  output logic         decoding,
  input  logic         decode_bank_full,
  input  logic [6:0]   bank_cces,
  input  logic [3:0]   bank_subframe,
  input  logic [7:0]   bank_sequence,
  output logic         bank_take,
  output logic         bank_release,

  input  logic [3:0]   credit_return,
  output logic [3:0]   dispatch_valid,
  output logic [19:0]  dispatch_data,

  output logic [319:0] thresholds,
  output logic [6:0]   decode_cces,
  output logic [3:0]   decode_subframe,
  output logic [7:0]   decode_sequence,
  input  logic         result_done,
  input  logic         report_accepted,
  input  logic         report_pending,

  output logic         summary_valid,
  output logic [63:0]  summary_data,
  input  logic         push_ready
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    WALK,
    DRAIN,
    SUMMARY
  } state_t;

  state_t       state;
  logic         settings_clk;
  logic [392:0] settings_copy;
  logic [7:0]   size_active;
  logic [6:0]   size_length [8];
  logic [7:0]   size_format01a;

  logic [2:0]   size_index;
  logic [1:0]   level;
  logic [6:0]   cce;
  logic [3:0]   level_size;
  logic [7:0]   position_end;
  logic [7:0]   next_position_end;
  logic         position_ok;
  logic         next_fits;
  logic         walk_advance;

  logic [1:0]   credit [4];
  logic [3:0]   engine_free;
  logic [1:0]   engine_priority;
  logic [3:0]   engine_select;
  logic         dispatch;

  logic [10:0]  decodes;
  logic [10:0]  outstanding;
  logic [15:0]  reports;

  // Hand over a full bank while the settings are valid
  assign bank_take = (state == IDLE) && settings_valid && decode_bank_full;
  assign bank_release = (state == SUMMARY) && push_ready;
  assign decoding = state != IDLE;

  // Copy the settings for this bank
  hutt_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (bank_take),
    .test_enable (test_se),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings_copy <= settings;
  end

  always_ff @(posedge clk) begin
    if (bank_take) begin
      decode_cces <= bank_cces;
      decode_subframe <= bank_subframe;
      decode_sequence <= bank_sequence;
    end
  end

  // Unpack the size table
  always_comb begin
    for (int size = 0; size < 8; size++) begin
      size_length[size] = settings_copy[49 * size + 2 +: 7];
      size_format01a[size] = settings_copy[49 * size + 9];
      for (int threshold = 0; threshold < 4; threshold++) begin
        thresholds[10 * (4 * size + threshold) +: 10] = settings_copy[49 * size + 10 + 10 * threshold +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      for (int size = 0; size < 8; size++) begin
        size_active[size] <= settings_copy[0] && settings_copy[49 * size + 1] && size_length[size] >= 7'd12 && size_length[size] <= 7'd112;
      end
    end
  end

  // Check the current position and the one after it
  assign level_size = 4'd1 << level;
  assign position_end = {1'b0, cce} + {4'd0, level_size};
  assign next_position_end = position_end + {4'd0, level_size};
  assign position_ok = size_active[size_index] && position_end <= {1'b0, decode_cces};
  assign next_fits = next_position_end <= {1'b0, decode_cces};

  // Pick an engine with a credit, round robin
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      engine_free[engine] = credit[engine] != 2'd0;
    end
    engine_select = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (engine_free[2'(engine_priority + 2'(offset))]) begin
        engine_select = 4'd0;
        engine_select[2'(engine_priority + 2'(offset))] = 1'b1;
      end
    end
  end

  assign dispatch = (state == WALK) && position_ok && (engine_free != 4'd0);
  assign walk_advance = (state == WALK) && (dispatch || !position_ok);

  // Send the descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= 4'd0;
      engine_priority <= 2'd0;
      for (int engine = 0; engine < 4; engine++) begin
        credit[engine] <= 2'd2;
      end
    end else begin
      dispatch_valid <= dispatch ? engine_select : 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        credit[engine] <= credit[engine] - {1'b0, dispatch && engine_select[engine]} + {1'b0, credit_return[engine]};
        if (dispatch && engine_select[engine]) begin
          engine_priority <= 2'(engine + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    dispatch_data <= {size_format01a[size_index], size_length[size_index], size_index, level, cce};
  end

  // Walk sizes, levels and start CCEs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      decode_bank <= 1'b0;
      size_index <= 3'd0;
      level <= 2'd0;
      cce <= 7'd0;
      summary_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bank_take) begin
            state <= PREPARE;
          end
          size_index <= 3'd0;
          level <= 2'd0;
          cce <= 7'd0;
        end

        PREPARE: begin
          state <= WALK;
        end

        WALK: begin
          if (walk_advance) begin
            if (position_ok && next_fits) begin
              cce <= position_end[6:0];
            end else if (size_active[size_index] && level != 2'd3) begin
              level <= level + 2'd1;
              cce <= 7'd0;
            end else if (size_index != 3'd7) begin
              size_index <= size_index + 3'd1;
              level <= 2'd0;
              cce <= 7'd0;
            end else begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (outstanding == 11'd0 && !report_pending) begin
            state <= SUMMARY;
            summary_valid <= 1'b1;
          end
        end

        SUMMARY: begin
          if (push_ready) begin
            state <= IDLE;
            summary_valid <= 1'b0;
            decode_bank <= ~decode_bank;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count decodes, results and reports of the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decodes <= 11'd0;
      outstanding <= 11'd0;
      reports <= 16'd0;
    end else if (bank_take) begin
      decodes <= 11'd0;
      outstanding <= 11'd0;
      reports <= 16'd0;
    end else begin
      decodes <= decodes + {10'd0, dispatch};
      outstanding <= outstanding + {10'd0, dispatch} - {10'd0, result_done};
      reports <= reports + {15'd0, report_accepted};
    end
  end

  // Build the summary word
  assign summary_data = {1'b1, 1'b0, decode_sequence, 12'd0, decode_subframe, 4'd0, decode_cces, decodes, reports};

endmodule
