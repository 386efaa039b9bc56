// Engine control

module eng_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        cand_valid,
  input  logic [19:0] cand_data,
  output logic        cand_ready,

  output logic        dematch_start,
  output logic        dematch_slot,
  output logic [6:0]  dematch_cce,
  output logic [1:0]  dematch_level,
  output logic [6:0]  dematch_length,
  input  logic        dematch_done,

  output logic        decoder_start,
  output logic        decoder_slot,
  output logic [7:0]  decoder_length,
  input  logic        decoder_done,
  input  logic [15:0] decoder_residue,
  input  logic        decoder_first_bit,
  input  logic [9:0]  decoder_metric,
  input  logic [8:0]  decoder_mismatches,

  output logic        res_valid,
  output logic [47:0] res_data,
  input  logic        res_ready
);

  typedef enum logic [1:0] {
    FREE,
    DEMATCH,
    FILLED,
    DECODE
  } slot_state_t;

  logic [19:0]  queue [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;

  slot_state_t  slot_state [2];
  logic [19:0]  slot_descriptor [2];
  logic         fill_slot;
  logic         decode_slot;
  logic         dematch_busy;
  logic         decoder_busy;
  logic         result_pending;
  logic [1:0]   res_credits;

  logic         take;
  logic         send;
  logic         finishing;
  logic         launch_slot;
  logic         result_room;
  logic         launch;
  logic         descriptor_enable;
  logic         descriptor_clk;
  logic         result_clk;

  // Queue the descriptors
  assign take = queue_count != 2'd0 && !dematch_busy && slot_state[fill_slot] == FREE;

  // Gate the descriptor registers
  assign descriptor_enable = cand_valid | take;

  hutt_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_enable),
    .test_enable (test_se),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (cand_valid) begin
      queue[queue_write] <= cand_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
      cand_ready <= 1'b0;
    end else begin
      if (cand_valid) begin
        queue_write <= !queue_write;
      end
      if (take) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, cand_valid} - {1'b0, take};
      cand_ready <= take;
    end
  end

  // Start the dematch in the free slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dematch_start <= 1'b0;
      dematch_busy <= 1'b0;
      fill_slot <= 1'b0;
    end else begin
      dematch_start <= take;
      if (take) begin
        dematch_busy <= 1'b1;
      end else if (dematch_done) begin
        dematch_busy <= 1'b0;
        fill_slot <= !fill_slot;
      end
    end
  end

  always_ff @(posedge descriptor_clk) begin
    if (take) begin
      dematch_slot <= fill_slot;
      dematch_cce <= queue[queue_read][6:0];
      dematch_level <= queue[queue_read][8:7];
      dematch_length <= queue[queue_read][18:12];
    end
  end

  // Start the next decode as the current one finishes, but only when its result is sure to leave in time
  assign send = result_pending && res_credits != 2'd0;
  assign finishing = decoder_busy && decoder_done;
  assign launch_slot = decoder_busy ? !decode_slot : decode_slot;
  assign result_room = decoder_busy ? finishing && res_credits != 2'd0 && !result_pending : !result_pending || send;
  assign launch = result_room && slot_state[launch_slot] == FILLED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_start <= 1'b0;
      decoder_busy <= 1'b0;
      decode_slot <= 1'b0;
    end else begin
      decoder_start <= launch;
      if (launch) begin
        decoder_busy <= 1'b1;
      end else if (finishing) begin
        decoder_busy <= 1'b0;
      end
      if (finishing) begin
        decode_slot <= !decode_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      decoder_slot <= launch_slot;
      decoder_length <= {1'b0, slot_descriptor[launch_slot][18:12]} + 8'd16;
    end
  end

  // Track both buffer slots
  always_ff @(posedge descriptor_clk) begin
    if (take) begin
      slot_descriptor[fill_slot] <= queue[queue_read];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state[0] <= FREE;
      slot_state[1] <= FREE;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (take && fill_slot == 1'(index)) begin
          slot_state[index] <= DEMATCH;
        end else if (dematch_done && fill_slot == 1'(index)) begin
          slot_state[index] <= FILLED;
        end else if (launch && launch_slot == 1'(index)) begin
          slot_state[index] <= DECODE;
        end else if (finishing && decode_slot == 1'(index)) begin
          slot_state[index] <= FREE;
        end
      end
    end
  end

  // Return the results in order against the credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      res_credits <= 2'd2;
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
      res_credits <= res_credits - {1'b0, send} + {1'b0, res_ready};
      if (finishing) begin
        result_pending <= 1'b1;
      end else if (send) begin
        result_pending <= 1'b0;
      end
    end
  end

  // Register the result word
  hutt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (finishing) begin
      res_data <= {slot_descriptor[decode_slot][19] & !decoder_first_bit, decoder_mismatches, decoder_metric, decoder_residue, slot_descriptor[decode_slot][11:0]};
    end
  end

endmodule
