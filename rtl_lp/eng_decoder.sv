// Viterbi decoder of one candidate

module eng_decoder #(
  parameter int ACS_UNITS  = 64,
  parameter int WRAP_STEPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        test_mode,
  input  logic        start,
  input  logic        slot,
  input  logic [7:0]  length,
  output logic        busy,
  output logic        done,
  output logic [15:0] residue,
  output logic [9:0]  metric,
  output logic [8:0]  mismatches,
  output logic        first_bit,
  output logic        buffer_read_enable,
  output logic [7:0]  buffer_read_address,
  input  logic [31:0] buffer_read_data
);

  localparam bit HALF_STEP = ACS_UNITS == 32;
  localparam int LENGTH_MULTIPLES = (WRAP_STEPS + 27) / 28;

  logic [6:0]  start_index;
  logic        candidate_clk;
  logic        slot_select;
  logic [7:0]  acs_steps;
  logic [7:0]  last_acs_step;
  logic [6:0]  last_index;
  logic [7:0]  last_traceback_read;

  logic        issue_active;
  logic        issue_hold;
  logic        issue_fire;
  logic [7:0]  issue_step;
  logic [5:0]  acs_valid;
  logic [2:0]  acs_pseudo;
  logic [2:0]  acs_first;
  logic [5:0]  acs_last;

  logic [7:0][7:0] branch_metric;
  logic        path_metric_clear;
  logic        path_metric_enable;
  logic        staging_enable;
  logic        path_metric_clk;
  logic        staging_clk;
  logic        branch_metric_enable;
  logic        branch_metric_clk;
  logic        decision_enable;
  logic        decision_clk;
  logic [ACS_UNITS-1:0] decisions;

  logic        low_write;
  logic        high_write;
  logic        last_write;
  logic [7:0]  write_address;
  logic        survivor_read_enable;
  logic        low_read_enable;
  logic        high_read_enable;
  logic        high_ahead;
  logic [7:0]  survivor_read_address;
  logic [31:0] low_decisions;
  logic [31:0] high_decisions;

  logic [7:0]  traceback_count;
  logic [2:1]  traceback_valid;
  logic [2:0]  traceback_emit;
  logic [2:0]  traceback_last;
  logic        bit_valid;
  logic        decoded_bit;
  logic        bit_last;
  logic        bit_enable;
  logic        bit_clk;

  logic        correlation_start;
  logic [4:0]  correlation_valid;
  logic [4:0]  correlation_last;

  // Find the first trellis step (-W) mod D
  // W can exceed D for short payloads, so the smallest multiple of D not below W is taken. D is at
  // least 28, which bounds the number of multiples.
  always_comb begin
    start_index = 7'd0;
    for (int multiple = LENGTH_MULTIPLES; multiple >= 1; multiple--) begin
      logic [10:0] multiple_length;
      multiple_length = 11'(multiple) * {3'd0, length};
      if (multiple_length >= 11'(WRAP_STEPS)) begin
        start_index = 7'(multiple_length - 11'(WRAP_STEPS));
      end
    end
  end

  // Capture the candidate
  hutt_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_se),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (start) begin
      slot_select <= slot;
      acs_steps <= length + 8'(2 * WRAP_STEPS);
      last_acs_step <= length + 8'(2 * WRAP_STEPS + 5);
      last_index <= 7'(length - 8'd1);
      last_traceback_read <= length + 8'(WRAP_STEPS - 1);
    end
  end

  // Hold busy until done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Issue the trellis steps
  // Six steps with zero branch metrics follow the T steps of the run. Each one halves the field of
  // candidates like a tree of modulo compares, so after the sixth every state holds the minimum and a
  // traceback from state 0 runs through the best end state, the lowest index among equals.
  assign issue_fire = issue_active & ~issue_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_hold <= 1'b0;
      issue_step <= 8'd0;
      acs_valid <= 6'd0;
      acs_pseudo <= 3'd0;
      acs_first <= 3'd0;
      acs_last <= 6'd0;
    end else begin
      acs_valid[5:1] <= acs_valid[4:0];
      acs_pseudo[2:1] <= acs_pseudo[1:0];
      acs_first[2:1] <= acs_first[1:0];
      acs_last[5:1] <= acs_last[4:0];
      if (start) begin
        issue_active <= 1'b1;
        issue_hold <= HALF_STEP;
        issue_step <= 8'd1;
        acs_valid[0] <= 1'b1;
        acs_pseudo[0] <= 1'b0;
        acs_first[0] <= 1'b1;
        acs_last[0] <= 1'b0;
      end else if (issue_fire) begin
        issue_hold <= HALF_STEP;
        issue_step <= issue_step + 8'd1;
        acs_valid[0] <= 1'b1;
        acs_pseudo[0] <= issue_step >= acs_steps;
        acs_first[0] <= 1'b0;
        acs_last[0] <= issue_step == last_acs_step;
        if (issue_step == last_acs_step) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_hold <= 1'b0;
        acs_valid[0] <= 1'b0;
        acs_last[0] <= 1'b0;
      end
    end
  end

  // Read the candidate buffer
  // The run reads trellis steps (t - W) mod D in turn. The re-encoding reads D-1 down to 0 again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_enable <= 1'b0;
    end else if (start) begin
      buffer_read_enable <= 1'b1;
    end else if (issue_fire) begin
      buffer_read_enable <= issue_step < acs_steps;
    end else if (correlation_start) begin
      buffer_read_enable <= 1'b1;
    end else if (correlation_valid[0] && !correlation_last[0]) begin
      buffer_read_enable <= 1'b1;
    end else begin
      buffer_read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_read_address <= {slot, start_index};
    end else if (issue_fire) begin
      if (buffer_read_address[6:0] == last_index) begin
        buffer_read_address[6:0] <= 7'd0;
      end else begin
        buffer_read_address[6:0] <= buffer_read_address[6:0] + 7'd1;
      end
    end else if (correlation_start) begin
      buffer_read_address <= {slot_select, last_index};
    end else if (correlation_valid[0] && !correlation_last[0]) begin
      buffer_read_address[6:0] <= buffer_read_address[6:0] - 7'd1;
    end
  end

  // Form the branch metrics
  assign branch_metric_enable = acs_valid[2] | (HALF_STEP & acs_valid[3]);

  hutt_clock_gate u_branch_metric_gate (
    .clk         (clk),
    .enable      (branch_metric_enable),
    .test_enable (test_se),
    .gated_clk   (branch_metric_clk)
  );

  eng_bmu u_bmu (
    .clk               (branch_metric_clk),
    .load              (acs_valid[2]),
    .zero              (acs_pseudo[2]),
    .swap              (HALF_STEP & acs_valid[3]),
    .soft_values       (buffer_read_data[29:0]),
    .branch_metric     (branch_metric)
  );

  // Gate the path metric clock outside the run
  assign path_metric_clear = acs_valid[2] & acs_first[2];
  assign path_metric_enable = path_metric_clear | (HALF_STEP ? acs_valid[4] : acs_valid[3]);
  assign staging_enable = HALF_STEP & acs_valid[3];

  hutt_clock_gate u_path_metric_gate (
    .clk         (clk),
    .enable      (path_metric_enable),
    .test_enable (test_se),
    .gated_clk   (path_metric_clk)
  );

  if (HALF_STEP) begin : g_staging_gate
    hutt_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (staging_enable),
      .test_enable (test_se),
      .gated_clk   (staging_clk)
    );
  end else begin : g_no_staging_gate
    assign staging_clk = 1'b0;
  end

  // Gate the decision register
  assign decision_enable = acs_valid[3] | (HALF_STEP & acs_valid[4]);

  hutt_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (test_se),
    .gated_clk   (decision_clk)
  );

  // Add, compare and select
  eng_acs #(
    .ACS_UNITS (ACS_UNITS)
  ) u_acs (
    .clk               (decision_clk),
    .path_metric_clk   (path_metric_clk),
    .staging_clk       (staging_clk),
    .clear             (path_metric_clear),
    .branch_metric     (branch_metric),
    .decisions         (decisions)
  );

  // Store the decisions at address t
  // With 32 units the low half is written in the cycle after the first half step and the high half
  // one cycle later, both from the lower 32 decision registers.
  assign low_write = acs_valid[4];
  assign high_write = HALF_STEP ? acs_valid[5] : acs_valid[4];
  assign last_write = high_write & (HALF_STEP ? acs_last[5] : acs_last[4]);

  always_ff @(posedge clk) begin
    if (start) begin
      write_address <= 8'd0;
    end else if (high_write) begin
      write_address <= write_address + 8'd1;
    end
  end

  hutt_sram_2p u_survivor_low (
    .clk           (clk),
    .test_se       (test_se),
    .test_mode     (test_mode),
    .write_enable  (low_write),
    .write_address (write_address),
    .write_data    (decisions[31:0]),
    .write_mask    (32'hffff_ffff),
    .read_enable   (low_read_enable),
    .read_address  (survivor_read_address),
    .read_data     (low_decisions)
  );

  hutt_sram_2p u_survivor_high (
    .clk           (clk),
    .test_se       (test_se),
    .test_mode     (test_mode),
    .write_enable  (high_write),
    .write_address (write_address),
    .write_data    (decisions[ACS_UNITS-1 -: 32]),
    .write_mask    (32'hffff_ffff),
    .read_enable   (high_read_enable),
    .read_address  (survivor_read_address),
    .read_data     (high_decisions)
  );

  // Read the survivors back
  // The walk starts one cycle after the last write, so that no read meets a write to the same word.
  // It reads steps T+5 down to W+6, and the last D of them give c(D-1) down to c(0).
  // Each step reads only the memory that holds its state's decision (state bit 5 picks the high one).
  // The state shifts left one bit a step, so that bit is already bit 2 of the traceback state three
  // steps earlier, when the read is issued. A walk starts from state 0, and its first reads take the low
  // memory.
  assign survivor_read_enable = low_read_enable | high_read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_read_enable <= 1'b0;
      high_read_enable <= 1'b0;
      traceback_count <= 8'd0;
      traceback_valid <= 2'd0;
      traceback_emit <= 3'd0;
      traceback_last <= 3'd0;
    end else begin
      traceback_valid[2:1] <= {traceback_valid[1], survivor_read_enable};
      traceback_emit[2:1] <= traceback_emit[1:0];
      traceback_last[2:1] <= traceback_last[1:0];
      if (last_write) begin
        low_read_enable <= 1'b1;
        high_read_enable <= 1'b0;
        traceback_count <= 8'd0;
        traceback_emit[0] <= 1'b0;
        traceback_last[0] <= 1'b0;
      end else if (survivor_read_enable && !traceback_last[0]) begin
        low_read_enable <= !high_ahead;
        high_read_enable <= high_ahead;
        traceback_count <= traceback_count + 8'd1;
        traceback_emit[0] <= traceback_count >= 8'(WRAP_STEPS - 1);
        traceback_last[0] <= traceback_count + 8'd1 == last_traceback_read;
      end else begin
        low_read_enable <= 1'b0;
        high_read_enable <= 1'b0;
        traceback_emit[0] <= 1'b0;
        traceback_last[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_write) begin
      survivor_read_address <= write_address;
    end else if (survivor_read_enable && !traceback_last[0]) begin
      survivor_read_address <= survivor_read_address - 8'd1;
    end
  end

  eng_traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (last_write),
    .step           (traceback_valid[2]),
    .emit           (traceback_emit[2]),
    .last           (traceback_last[2]),
    .low_decisions  (low_decisions),
    .high_decisions (high_decisions),
    .high_ahead     (high_ahead),
    .bit_valid      (bit_valid),
    .decoded_bit    (decoded_bit),
    .bit_last       (bit_last)
  );

  // Gate the CRC and the first bit
  assign bit_enable = start | bit_valid;

  hutt_clock_gate u_bit_gate (
    .clk         (clk),
    .enable      (bit_enable),
    .test_enable (test_se),
    .gated_clk   (bit_clk)
  );

  // Check the CRC
  eng_crc u_crc (
    .clk         (bit_clk),
    .clear       (start),
    .bit_valid   (bit_valid),
    .decoded_bit (decoded_bit),
    .residue     (residue)
  );

  // Keep the first payload bit
  always_ff @(posedge bit_clk) begin
    if (bit_valid && bit_last) begin
      first_bit <= decoded_bit;
    end
  end

  // Read the soft values for the re-encoding
  // Position D-1 is read eight walk reads after the first bit-giving one, so that its soft values
  // arrive together with the seventh decoded bit, the first full encoder window.
  assign correlation_start = survivor_read_enable && traceback_count == 8'(WRAP_STEPS + 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_valid <= 5'd0;
      correlation_last <= 5'd0;
    end else begin
      correlation_valid[4:1] <= correlation_valid[3:0];
      correlation_last[4:1] <= correlation_last[3:0];
      if (correlation_start) begin
        correlation_valid[0] <= 1'b1;
        correlation_last[0] <= last_index == 7'd0;
      end else if (correlation_valid[0] && !correlation_last[0]) begin
        correlation_valid[0] <= 1'b1;
        correlation_last[0] <= buffer_read_address[6:0] == 7'd1;
      end else begin
        correlation_valid[0] <= 1'b0;
        correlation_last[0] <= 1'b0;
      end
    end
  end

  // Re-encode, correlate and divide
  eng_reencode u_reencode (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_se     (test_se),
    .clear       (start),
    .bit_valid   (bit_valid),
    .decoded_bit (decoded_bit),
    .bit_last    (bit_last),
    .term_enable (correlation_valid[2]),
    .accumulate  (correlation_valid[3]),
    .soft_values (buffer_read_data[29:0]),
    .divide      (correlation_valid[4] & correlation_last[4]),
    .mismatches  (mismatches),
    .metric      (metric),
    .done        (done)
  );

endmodule
