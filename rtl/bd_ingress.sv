// LLR ingress and bank states

module bd_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic        llr_last,
  input  logic [3:0]  llr_subframe,

  output logic        write_valid,
  output logic        write_bank,
  output logic [9:0]  write_beat,
  output logic [47:0] write_data,

  input  logic        decode_bank,
  input  logic        bank_take,
  input  logic        bank_release,
  output logic        decode_bank_full,
  output logic [6:0]  bank_cces,
  output logic [3:0]  bank_subframe,
  output logic [7:0]  bank_sequence
);

  localparam logic [1:0] BANK_FREE     = 2'd0;
  localparam logic [1:0] BANK_FILLING  = 2'd1;
  localparam logic [1:0] BANK_FULL     = 2'd2;
  localparam logic [1:0] BANK_DECODING = 2'd3;

  logic        input_valid;
  logic        input_ready;
  logic [47:0] input_data;
  logic        input_last;
  logic [3:0]  input_subframe;
  logic        input_accepted;

  logic [52:0] queue_entry [3];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic [52:0] queue_head;
  logic        head_last;

  logic [1:0]  bank_state [2];
  logic [6:0]  stored_cces [2];
  logic [3:0]  stored_subframe [2];
  logic [7:0]  stored_sequence [2];
  logic        fill_bank;
  logic        fill_room;
  logic        discarding;
  logic [10:0] beat_count;
  logic [3:0]  beat_in_cce;
  logic [6:0]  cce_count;
  logic [6:0]  cce_count_next;
  logic [7:0]  sequence_count;
  logic        beat_stored;
  logic        subframe_end;

  // Capture the stream pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= llr_valid;
      input_ready <= llr_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= llr_data;
    input_last <= llr_last;
    input_subframe <= llr_subframe;
  end

  assign input_accepted = input_valid & input_ready;

  // Queue the accepted beats
  assign queue_push = input_accepted;
  assign queue_head = queue_entry[queue_read_pointer];
  assign head_last = queue_head[48];
  assign fill_room = (bank_state[fill_bank] == BANK_FREE) || (bank_state[fill_bank] == BANK_FILLING);
  assign queue_pop = (queue_count != 2'd0) && (discarding || fill_room);
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == 2'd2) ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'd2) ? 2'd0 : queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write_pointer] <= {input_subframe, input_last, input_data};
    end
  end

  // Offer a beat only while the queue can take two more
  // Two beats can still arrive after llr_ready falls, one in the capture
  // register and one at the pins, so the three-entry queue keeps room for both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= ({1'b0, queue_count_next} + {2'b00, llr_ready}) <= 3'd2;
    end
  end

  // Store the head beat in the fill bank
  assign beat_stored = queue_pop && !discarding && !beat_count[10];
  assign subframe_end = queue_pop && !discarding && head_last;
  assign cce_count_next = (beat_stored && beat_in_cce == 4'd8) ? cce_count + 7'd1 : cce_count;

  assign write_valid = beat_stored;
  assign write_bank = fill_bank;
  assign write_beat = beat_count[9:0];
  assign write_data = queue_head[47:0];

  // Frame the subframe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      fill_bank <= 1'b0;
      beat_count <= 11'd0;
      beat_in_cce <= 4'd0;
      cce_count <= 7'd0;
      sequence_count <= 8'd0;
    end else begin
      if (queue_pop && discarding && head_last) begin
        discarding <= 1'b0;
      end

      if (subframe_end) begin
        fill_bank <= ~fill_bank;
        beat_count <= 11'd0;
        beat_in_cce <= 4'd0;
        cce_count <= 7'd0;
        sequence_count <= sequence_count + 8'd1;
      end else if (beat_stored) begin
        beat_count <= beat_count + 11'd1;
        beat_in_cce <= (beat_in_cce == 4'd8) ? 4'd0 : beat_in_cce + 4'd1;
        cce_count <= cce_count_next;
      end
    end
  end

  // Track the bank states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (subframe_end && fill_bank == bank[0]) begin
          bank_state[bank] <= BANK_FULL;
        end else if (beat_stored && fill_bank == bank[0]) begin
          bank_state[bank] <= BANK_FILLING;
        end else if (bank_take && decode_bank == bank[0]) begin
          bank_state[bank] <= BANK_DECODING;
        end else if (bank_release && decode_bank == bank[0]) begin
          bank_state[bank] <= BANK_FREE;
        end
      end
    end
  end

  // Keep the framing of each full bank
  always_ff @(posedge clk) begin
    if (subframe_end) begin
      stored_cces[fill_bank] <= cce_count_next;
      stored_subframe[fill_bank] <= queue_head[52:49];
      stored_sequence[fill_bank] <= sequence_count;
    end
  end

  assign decode_bank_full = bank_state[decode_bank] == BANK_FULL;
  assign bank_cces = stored_cces[decode_bank];
  assign bank_subframe = stored_subframe[decode_bank];
  assign bank_sequence = stored_sequence[decode_bank];

endmodule
