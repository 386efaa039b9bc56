// Soft buffer of two banks

module bd_soft_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [9:0]   write_beat,
  input  logic [47:0]  write_data,

  input  logic         decode_bank,
  input  logic         decoding,
  input  logic [3:0]   read_valid,
  input  logic [31:0]  read_address,
  output logic [191:0] read_data
);

  logic [7:0]   memory_enable;
  logic [7:0]   memory_write;
  logic [63:0]  memory_address;
  logic [95:0]  memory_write_data;
  logic [383:0] memory_read_data;
  logic         write_valid_q;
  logic         write_bank_q;
  logic [9:0]   write_beat_q;
  logic [47:0]  write_data_q;
  logic [3:0]   output_bank;

  // Register the write requests
  // The write request comes from the ingress queue through the fill bank's
  // state, and the memory input registers sit at eight memories across the
  // strip, so the request takes a register stage of its own (the top's first
  // sign-off run missed setup by 0.228 ns from the fill bank to a memory
  // address). A filled bank is read only after the scheduler has taken it,
  // several cycles after the last beat, so the extra cycle is never seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= write_bank;
    write_beat_q <= write_beat;
    write_data_q <= write_data;
  end

  // Copy the decode bank to each memory pair
  // Each pair selects its own read data with a copy of its own (the first
  // sign-off run missed setup by 0.159 ns through the fanout of the single
  // select). A copy follows the scheduler's register while its pair is idle.
  // The bank changes only after the last read data of the old bank has left,
  // and the first read of the new bank comes several cycles later, so the
  // copies are current whenever read data arrives. The idle condition also
  // keeps synthesis from merging the four copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_bank <= 4'd0;
    end else begin
      for (int sram = 0; sram < 4; sram++) begin
        if (!memory_enable[sram] && !memory_enable[4 + sram]) begin
          output_bank[sram] <= decode_bank;
        end
      end
    end
  end

  // Load the memory inputs from registers
  // The macros need up to 1.4 ns of hold, so every input pin is driven by a
  // register of its own and the flow can pad these short paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 8'd0;
      memory_write <= 8'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int sram = 0; sram < 4; sram++) begin
          if (write_valid_q && write_bank_q == bank[0] && write_beat_q[1:0] == sram[1:0]) begin
            memory_enable[4 * bank + sram] <= 1'b1;
            memory_write[4 * bank + sram] <= 1'b1;
          end else if (decoding && decode_bank == bank[0] && read_valid[sram]) begin
            memory_enable[4 * bank + sram] <= 1'b1;
            memory_write[4 * bank + sram] <= 1'b0;
          end else begin
            memory_enable[4 * bank + sram] <= 1'b0;
            memory_write[4 * bank + sram] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int sram = 0; sram < 4; sram++) begin
        if (write_valid_q && write_bank_q == bank[0] && write_beat_q[1:0] == sram[1:0]) begin
          memory_address[8 * (4 * bank + sram) +: 8] <= write_beat_q[9:2];
        end else if (decode_bank == bank[0] && read_valid[sram]) begin
          memory_address[8 * (4 * bank + sram) +: 8] <= read_address[8 * sram +: 8];
        end
      end
      if (write_valid_q && write_bank_q == bank[0]) begin
        memory_write_data[48 * bank +: 48] <= write_data_q;
      end
    end
  end

  // Bank 0
  hutt_sram_1p u_bank_0_sram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[7:0]),
    .write_data (memory_write_data[47:0]),
    .read_data  (memory_read_data[47:0])
  );

  hutt_sram_1p u_bank_0_sram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[15:8]),
    .write_data (memory_write_data[47:0]),
    .read_data  (memory_read_data[95:48])
  );

  hutt_sram_1p u_bank_0_sram_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[23:16]),
    .write_data (memory_write_data[47:0]),
    .read_data  (memory_read_data[143:96])
  );

  hutt_sram_1p u_bank_0_sram_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[31:24]),
    .write_data (memory_write_data[47:0]),
    .read_data  (memory_read_data[191:144])
  );

  // Bank 1
  hutt_sram_1p u_bank_1_sram_0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[4]),
    .write      (memory_write[4]),
    .address    (memory_address[39:32]),
    .write_data (memory_write_data[95:48]),
    .read_data  (memory_read_data[239:192])
  );

  hutt_sram_1p u_bank_1_sram_1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[5]),
    .write      (memory_write[5]),
    .address    (memory_address[47:40]),
    .write_data (memory_write_data[95:48]),
    .read_data  (memory_read_data[287:240])
  );

  hutt_sram_1p u_bank_1_sram_2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[6]),
    .write      (memory_write[6]),
    .address    (memory_address[55:48]),
    .write_data (memory_write_data[95:48]),
    .read_data  (memory_read_data[335:288])
  );

  hutt_sram_1p u_bank_1_sram_3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable[7]),
    .write      (memory_write[7]),
    .address    (memory_address[63:56]),
    .write_data (memory_write_data[95:48]),
    .read_data  (memory_read_data[383:336])
  );

  // Select the decode bank, one memory pair at a time
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      read_data[48 * sram +: 48] = output_bank[sram] ? memory_read_data[192 + 48 * sram +: 48]
                                                     : memory_read_data[48 * sram +: 48];
    end
  end

endmodule
