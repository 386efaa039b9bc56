// Report queue

module bd_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        push_ready,
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic [15:0] subframes_gray,
  output logic [15:0] reports_gray
);

  localparam int DEPTH = 8;
  localparam logic [63:0] ABORTED_SUMMARY = {2'b11, 62'd0};

  logic [64:0] queue_memory [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        started;

  logic        push;
  logic        advance;
  logic        pop;
  logic        sent;
  logic [64:0] head_word;
  logic [3:0]  count_after_pop;
  logic [3:0]  count_without_pop;
  logic        ready_without_pop;

  logic [15:0] subframes_count;
  logic [15:0] subframes_next;
  logic [15:0] reports_count;
  logic [15:0] reports_next;
  logic        sent_word;
  logic        sent_last;

  // Decode the handshakes
  // The late rpt_tready only selects between next states that are ready early.
  assign push = push_valid & push_ready;
  assign queue_empty = (queue_count == 4'd0);
  assign advance = rpt_tready | ~rpt_tvalid;
  assign pop = advance & ~queue_empty;
  assign sent = rpt_tvalid & rpt_tready;
  assign head_word = queue_memory[read_pointer];

  // Store pushed words
  always_ff @(posedge clk) begin
    if (push) begin
      queue_memory[write_pointer] <= {push_last, push_data};
    end
  end

  // Pointers, fill level and ready
  // Ready is set on every pop, which always leaves room, to keep rpt_tready one gate from the register.
  assign count_without_pop = queue_count + {3'd0, push};
  assign count_after_pop = count_without_pop - 4'd1;
  assign ready_without_pop = (count_without_pop != 4'd8) & (queue_count != 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      push_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        queue_count <= count_after_pop;
        push_ready <= 1'b1;
      end else begin
        queue_count <= count_without_pop;
        push_ready <= ready_without_pop;
      end
    end
  end

  // Stream output registers
  // The reset value is the aborted summary word, which is offered in the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      rpt_tvalid <= 1'b0;
    end else if (!started) begin
      started <= 1'b1;
      rpt_tvalid <= 1'b1;
    end else if (advance) begin
      rpt_tvalid <= ~queue_empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_tlast <= 1'b1;
      rpt_tdata <= ABORTED_SUMMARY;
    end else if (pop) begin
      {rpt_tlast, rpt_tdata} <= head_word;
    end
  end

  // Count sent words, one cycle after the handshake
  // rpt_tready arrives late from the middle channel, so it only sets a flag here, and the counters
  // follow from that register (the top's global route missed setup by 0.37 ns from rpt_tready to
  // the count registers).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_word <= 1'b0;
      sent_last <= 1'b0;
    end else begin
      sent_word <= sent;
      sent_last <= rpt_tlast;
    end
  end

  assign subframes_next = subframes_count + 16'd1;
  assign reports_next = reports_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframes_count <= '0;
      subframes_gray <= '0;
      reports_count <= '0;
      reports_gray <= '0;
    end else if (sent_word) begin
      if (sent_last) begin
        subframes_count <= subframes_next;
        subframes_gray <= subframes_next ^ (subframes_next >> 1);
      end else begin
        reports_count <= reports_next;
        reports_gray <= reports_next ^ (reports_next >> 1);
      end
    end
  end

endmodule
