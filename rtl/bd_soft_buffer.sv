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
          if (write_valid && write_bank == bank[0] && write_beat[1:0] == sram[1:0]) begin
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
        if (write_valid && write_bank == bank[0] && write_beat[1:0] == sram[1:0]) begin
          memory_address[8 * (4 * bank + sram) +: 8] <= write_beat[9:2];
        end else if (decode_bank == bank[0] && read_valid[sram]) begin
          memory_address[8 * (4 * bank + sram) +: 8] <= read_address[8 * sram +: 8];
        end
      end
      if (write_valid && write_bank == bank[0]) begin
        memory_write_data[48 * bank +: 48] <= write_data;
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

  // Select the decode bank
  // The bank select is held for the whole bank, and it changes only after
  // the last read data has left, so it can follow the read data directly.
  assign read_data = decode_bank ? memory_read_data[383:192] : memory_read_data[191:0];

endmodule
