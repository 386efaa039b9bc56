// Fetch network of the decode bank

module bd_fetch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   request_valid,
  input  logic [39:0]  request_address,
  output logic [3:0]   request_pop,

  output logic [3:0]   read_valid,
  output logic [31:0]  read_address,
  input  logic [191:0] read_data,

  output logic [3:0]   response_valid,
  output logic [191:0] response_data
);

  logic [9:0]   queue_entry [4][4];
  logic [3:0]   queue_valid [4];
  logic [3:0]   head_valid;
  logic [9:0]   head_address [4];

  logic [3:0]   sram_request [4];
  logic [3:0]   sram_grant [4];
  logic [1:0]   sram_priority [4];
  logic [3:0]   engine_granted;
  logic [1:0]   engine_sram [4];

  logic [3:0]   read_pending;
  logic [7:0]   read_sram;
  logic [3:0]   data_pending;
  logic [7:0]   data_sram;
  logic [3:0]   data_ready;
  logic [7:0]   data_ready_sram;
  logic [3:0]   selected_valid;
  logic [191:0] selected_data;

  // Queue the requests of each engine
  // The queues shift towards entry 0, so the arbiters start from the head
  // registers without a read multiplexer in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        queue_valid[engine] <= 4'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (request_pop[engine] && !request_valid[engine]) begin
          queue_valid[engine] <= {1'b0, queue_valid[engine][3:1]};
        end else if (request_valid[engine] && !request_pop[engine]) begin
          queue_valid[engine] <= {queue_valid[engine][2:0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (request_pop[engine]) begin
          if (request_valid[engine] && queue_valid[engine][entry] && (entry == 3 || !queue_valid[engine][(entry + 1) % 4])) begin
            queue_entry[engine][entry] <= request_address[10 * engine +: 10];
          end else if (entry < 3) begin
            queue_entry[engine][entry] <= queue_entry[engine][(entry + 1) % 4];
          end
        end else if (request_valid[engine] && !queue_valid[engine][entry] && (entry == 0 || queue_valid[engine][(entry + 3) % 4])) begin
          queue_entry[engine][entry] <= request_address[10 * engine +: 10];
        end
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      head_valid[engine] = queue_valid[engine][0];
      head_address[engine] = queue_entry[engine][0];
    end
  end

  // Sort the head requests by SRAM
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      for (int engine = 0; engine < 4; engine++) begin
        sram_request[sram][engine] = head_valid[engine] && head_address[engine][1:0] == sram[1:0];
      end
    end
  end

  // Grant one engine for each SRAM, round robin
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      sram_grant[sram] = 4'd0;
      for (int offset = 3; offset >= 0; offset--) begin
        if (sram_request[sram][2'(sram_priority[sram] + 2'(offset))]) begin
          sram_grant[sram] = 4'd0;
          sram_grant[sram][2'(sram_priority[sram] + 2'(offset))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int sram = 0; sram < 4; sram++) begin
        sram_priority[sram] <= 2'd0;
      end
    end else begin
      for (int sram = 0; sram < 4; sram++) begin
        for (int engine = 0; engine < 4; engine++) begin
          if (sram_grant[sram][engine]) begin
            sram_priority[sram] <= 2'(engine + 1);
          end
        end
      end
    end
  end

  // Present the granted reads to the soft buffer
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      read_valid[sram] = sram_grant[sram] != 4'd0;
      read_address[8 * sram +: 8] = 8'd0;
      for (int engine = 0; engine < 4; engine++) begin
        if (sram_grant[sram][engine]) begin
          read_address[8 * sram +: 8] = head_address[engine][9:2];
        end
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      engine_granted[engine] = sram_grant[head_address[engine][1:0]][engine];
      engine_sram[engine] = head_address[engine][1:0];
    end
  end

  assign request_pop = engine_granted;

  // Follow each read through the SRAM and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 4'd0;
      data_pending <= 4'd0;
      data_ready <= 4'd0;
    end else begin
      read_pending <= engine_granted;
      data_pending <= read_pending;
      data_ready <= data_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      read_sram[2 * engine +: 2] <= engine_sram[engine];
    end
    data_sram <= read_sram;
    data_ready_sram <= data_sram;
  end

  // Register each response near the soft buffer, then relay it
  // The outer engines are about 1,600 um away, so every engine gets the
  // relay stage and all four see the same latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 4'd0;
      response_valid <= 4'd0;
    end else begin
      selected_valid <= data_ready;
      response_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      selected_data[48 * engine +: 48] <= read_data[48 * data_ready_sram[2 * engine +: 2] +: 48];
    end
    response_data <= selected_data;
  end

endmodule
