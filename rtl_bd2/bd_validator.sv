// Result validator

module bd_validator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   result_valid,
  input  logic [191:0] result_data,
  output logic [3:0]   result_pop,

  input  logic [319:0] thresholds,
  input  logic [6:0]   decode_cces,
  input  logic [3:0]   decode_subframe,
  input  logic [7:0]   decode_sequence,

  output logic         result_done,
  output logic         report_accepted,
  output logic         report_valid,
  output logic [63:0]  report_data,
  input  logic         push_ready
);

  logic [47:0]  queue_entry [4][2];
  logic [3:0]   queue_write_pointer;
  logic [3:0]   queue_read_pointer;
  logic [1:0]   queue_count [4];
  logic [3:0]   head_valid;
  logic [47:0]  head_result [4];
  logic [1:0]   queue_priority;
  logic [3:0]   queue_select;
  logic [47:0]  selected_result;

  logic         power_busy;
  logic [1:0]   power_phase;
  logic [4:0]   power_steps;
  logic [16:0]  power_y;
  logic [31:0]  power_y_wide;
  logic [31:0]  power_sum [3];
  logic [31:0]  power_terms [3];
  logic [18:0]  power_fold_sum;
  logic [18:0]  power_folded;
  logic [17:0]  power_wrapped;
  logic [16:0]  power_reduced;
  logic [47:0]  power_result;
  logic         power_take;
  logic         power_handoff;
  logic [16:0]  alternate_y;
  logic [31:0]  alternate_y_wide;
  logic [31:0]  alternate_sum [3];
  logic [31:0]  alternate_terms [3];
  logic [18:0]  alternate_fold_sum;
  logic [18:0]  alternate_folded;
  logic [17:0]  alternate_wrapped;
  logic [16:0]  alternate_reduced;

  logic         remainder_busy;
  logic [4:0]   remainder_steps;
  logic [16:0]  remainder_y;
  logic [6:0]   remainder;
  logic [7:0]   remainder_shifted;
  logic [6:0]   remainder_modulus;
  logic [6:0]   remainder_position;
  logic [47:0]  remainder_result;
  logic [16:0]  remainder_alternate_y;
  logic [6:0]   remainder_alternate;
  logic [7:0]   remainder_alternate_shifted;
  logic         remainder_above;
  logic         remainder_common;
  logic [9:0]   remainder_threshold;

  logic [1:0]   decision_level;
  logic [7:0]   decision_offset;
  logic [6:0]   decision_distance;
  logic         decision_ue;
  logic         decision_accept;
  logic [7:0]   decision_alternate_offset;
  logic [6:0]   decision_alternate_distance;
  logic         decision_alternate_ue;
  logic         decision_alternate_accept;
  logic         decision_port1;
  logic         decision_both;
  logic         decision_ready;
  logic         decide;

  // Queue the results of each engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        queue_count[engine] <= 2'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (result_valid[engine]) begin
          queue_write_pointer[engine] <= ~queue_write_pointer[engine];
        end
        if (result_pop[engine]) begin
          queue_read_pointer[engine] <= ~queue_read_pointer[engine];
        end
        queue_count[engine] <= queue_count[engine] + {1'b0, result_valid[engine]} - {1'b0, result_pop[engine]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (result_valid[engine]) begin
        queue_entry[engine][queue_write_pointer[engine]] <= result_data[48 * engine +: 48];
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      head_valid[engine] = queue_count[engine] != 2'd0;
      head_result[engine] = queue_entry[engine][queue_read_pointer[engine]];
    end
  end

  // Take the next result, round robin
  always_comb begin
    queue_select = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (head_valid[2'(queue_priority + 2'(offset))]) begin
        queue_select = 4'd0;
        queue_select[2'(queue_priority + 2'(offset))] = 1'b1;
      end
    end
    selected_result = 48'd0;
    for (int engine = 0; engine < 4; engine++) begin
      if (queue_select[engine]) begin
        selected_result = head_result[engine];
      end
    end
  end

  assign power_take = (!power_busy || power_handoff) && head_valid != 4'd0;
  assign result_pop = power_take ? queue_select : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_priority <= 2'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (result_pop[engine]) begin
          queue_priority <= 2'(engine + 1);
        end
      end
    end
  end

  // Multiply by 39827 as three sums of shifted copies
  assign power_y_wide = {15'd0, power_y};
  assign power_sum[0] = (power_y_wide << 15) + (power_y_wide << 12) + (power_y_wide << 11);
  assign power_sum[1] = (power_y_wide << 9) + (power_y_wide << 8) + (power_y_wide << 7);
  assign power_sum[2] = (power_y_wide << 4) + (power_y_wide << 1) + power_y_wide;

  // Fold modulo 2^16 + 1 as the low halves minus the high halves
  // 2^16 is -1 modulo 65537, so the sums need not be added first. The fold
  // lies within 19 bits signed, and a second fold leaves -2 to 65536.
  assign power_fold_sum = {3'd0, power_terms[0][15:0]} + {3'd0, power_terms[1][15:0]} + {3'd0, power_terms[2][15:0]} - {3'd0, power_terms[0][31:16]} - {3'd0, power_terms[1][31:16]} - {3'd0, power_terms[2][31:16]};
  assign power_wrapped = {2'd0, power_folded[15:0]} - {{15{power_folded[18]}}, power_folded[18:16]};
  assign power_reduced = power_wrapped[17] ? 17'(power_wrapped + 18'd65537) : power_wrapped[16:0];

  // Raise the residue to Y(k), three cycles a step
  assign power_handoff = power_busy && power_steps == 5'd0 && (!remainder_busy || decide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_busy <= 1'b0;
      power_phase <= 2'd0;
      power_steps <= 5'd0;
    end else begin
      if (power_take) begin
        power_busy <= 1'b1;
        power_phase <= 2'd0;
        power_steps <= {1'b0, decode_subframe} + 5'd1;
      end else if (power_handoff) begin
        power_busy <= 1'b0;
      end else if (power_busy && power_steps != 5'd0) begin
        if (power_phase == 2'd2) begin
          power_phase <= 2'd0;
          power_steps <= power_steps - 5'd1;
        end else begin
          power_phase <= power_phase + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_take) begin
      power_y <= {1'b0, selected_result[27:12]};
      power_result <= selected_result;
    end else if (power_busy && power_steps != 5'd0) begin
      case (power_phase)
        2'd0: begin
          for (int part = 0; part < 3; part++) begin
            power_terms[part] <= power_sum[part];
          end
        end
        2'd1: begin
          power_folded <= power_fold_sum;
        end
        default: begin
          power_y <= power_reduced;
        end
      endcase
    end
  end

  // Raise r XOR 1 alongside, with the same steps
  assign alternate_y_wide = {15'd0, alternate_y};
  assign alternate_sum[0] = (alternate_y_wide << 15) + (alternate_y_wide << 12) + (alternate_y_wide << 11);
  assign alternate_sum[1] = (alternate_y_wide << 9) + (alternate_y_wide << 8) + (alternate_y_wide << 7);
  assign alternate_sum[2] = (alternate_y_wide << 4) + (alternate_y_wide << 1) + alternate_y_wide;
  assign alternate_fold_sum = {3'd0, alternate_terms[0][15:0]} + {3'd0, alternate_terms[1][15:0]} + {3'd0, alternate_terms[2][15:0]} - {3'd0, alternate_terms[0][31:16]} - {3'd0, alternate_terms[1][31:16]} - {3'd0, alternate_terms[2][31:16]};
  assign alternate_wrapped = {2'd0, alternate_folded[15:0]} - {{15{alternate_folded[18]}}, alternate_folded[18:16]};
  assign alternate_reduced = alternate_wrapped[17] ? 17'(alternate_wrapped + 18'd65537) : alternate_wrapped[16:0];

  always_ff @(posedge clk) begin
    if (power_take) begin
      alternate_y <= {1'b0, selected_result[27:13], ~selected_result[12]};
    end else if (power_busy && power_steps != 5'd0) begin
      case (power_phase)
        2'd0: begin
          for (int part = 0; part < 3; part++) begin
            alternate_terms[part] <= alternate_sum[part];
          end
        end
        2'd1: begin
          alternate_folded <= alternate_fold_sum;
        end
        default: begin
          alternate_y <= alternate_reduced;
        end
      endcase
    end
  end

  // Divide Y by Q, one quotient bit a cycle
  assign remainder_shifted = {remainder, remainder_y[16]};
  assign remainder_alternate_shifted = {remainder_alternate, remainder_alternate_y[16]};
  assign decide = remainder_busy && remainder_steps == 5'd0 && decision_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_busy <= 1'b0;
      remainder_steps <= 5'd0;
    end else begin
      if (power_handoff) begin
        remainder_busy <= 1'b1;
        remainder_steps <= 5'd17;
      end else if (decide) begin
        remainder_busy <= 1'b0;
      end else if (remainder_busy && remainder_steps != 5'd0) begin
        remainder_steps <= remainder_steps - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_handoff) begin
      remainder_y <= power_y;
      remainder <= 7'd0;
      remainder_result <= power_result;
      remainder_modulus <= decode_cces >> power_result[8:7];
      remainder_position <= power_result[6:0] >> power_result[8:7];
    end else if (remainder_busy && remainder_steps != 5'd0) begin
      remainder_y <= {remainder_y[15:0], 1'b0};
      if (remainder_shifted >= {1'b0, remainder_modulus}) begin
        remainder <= 7'(remainder_shifted - {1'b0, remainder_modulus});
      end else begin
        remainder <= remainder_shifted[6:0];
      end
    end
  end

  // Divide the alternate Y alongside, for results of format 0
  always_ff @(posedge clk) begin
    if (power_handoff) begin
      remainder_alternate_y <= alternate_y;
      remainder_alternate <= 7'd0;
    end else if (remainder_busy && remainder_steps != 5'd0) begin
      remainder_alternate_y <= {remainder_alternate_y[15:0], 1'b0};
      if (remainder_alternate_shifted >= {1'b0, remainder_modulus}) begin
        remainder_alternate <= 7'(remainder_alternate_shifted - {1'b0, remainder_modulus});
      end else begin
        remainder_alternate <= remainder_alternate_shifted[6:0];
      end
    end
  end

  // Compare the metric and check the common space while the division runs
  assign remainder_threshold = thresholds[10 * {remainder_result[11:9], remainder_result[8:7]} +: 10];

  always_ff @(posedge clk) begin
    remainder_above <= remainder_result[37:28] > remainder_threshold;
    remainder_common <= (remainder_result[8:7] == 2'd2 && remainder_position < 7'd4) || (remainder_result[8:7] == 2'd3 && remainder_position < 7'd2);
  end

  // Decide and load the report
  assign decision_level = remainder_result[8:7];
  assign decision_offset = {1'b0, remainder_position} - {1'b0, remainder};
  assign decision_distance = decision_offset[7] ? 7'(decision_offset + {1'b0, remainder_modulus}) : decision_offset[6:0];
  assign decision_ue = decision_distance < ((decision_level[1]) ? 7'd2 : 7'd6);
  assign decision_accept = remainder_above && (decision_ue || remainder_common);
  assign decision_ready = !report_valid || push_ready;

  // Test r XOR 1 too when the engine flagged format 0
  assign decision_alternate_offset = {1'b0, remainder_position} - {1'b0, remainder_alternate};
  assign decision_alternate_distance = decision_alternate_offset[7] ? 7'(decision_alternate_offset + {1'b0, remainder_modulus}) : decision_alternate_offset[6:0];
  assign decision_alternate_ue = decision_alternate_distance < ((decision_level[1]) ? 7'd2 : 7'd6);
  assign decision_alternate_accept = remainder_result[47] && remainder_above && (decision_alternate_ue || remainder_common);
  assign decision_port1 = decision_alternate_accept && !decision_accept;
  assign decision_both = decision_alternate_accept && decision_accept;

  assign result_done = decide;
  assign report_accepted = decide && (decision_accept || decision_alternate_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      if (report_accepted) begin
        report_valid <= 1'b1;
      end else if (push_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_accepted) begin
      report_data <= {2'b00, decode_sequence, remainder_result[46:38], decision_both, decision_port1, remainder_common, decode_subframe, remainder_result[37:28], remainder_result[11:9], remainder_result[8:7], remainder_result[6:0], remainder_result[27:13], remainder_result[12] ^ decision_port1};
    end
  end

endmodule
