// Register block and settings crossing

module bd_regs (
  input  logic         clk_fabric,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_se,
  output logic         settings_valid,
  output logic [392:0] settings,
  input  logic [15:0]  subframes_gray,
  input  logic [15:0]  reports_gray
);

  localparam int SIZES = 8;
  localparam int LEVELS = 4;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Fabric domain

  logic       transfer;
  logic       low_block;
  logic       table_block;
  logic       mapped;
  logic       accepted;
  logic       rejected;
  logic [2:0] address_size;

  logic       data_settings_write;
  logic       data_table;
  logic [2:0] data_size;
  logic [1:0] data_field;
  logic       error_first;
  logic       error_response;
  logic       commit;

  logic [3:0]       low_select;
  logic [SIZES-1:0] size_select;
  logic [SIZES-1:0] low_threshold_select;
  logic [SIZES-1:0] high_threshold_select;

  logic       control_enable;
  logic       size_enable    [SIZES];
  logic [6:0] size_length    [SIZES];
  logic       size_format01a [SIZES];
  logic [9:0] threshold      [SIZES][LEVELS];

  logic [392:0] settings_registers;
  logic [392:0] settings_bus;
  logic         bus_clk;

  logic        fabric_running;
  logic        copy_pending;
  logic        copy_busy;
  logic        copy_start;
  logic        settings_request;
  logic        acknowledge_synced;
  logic        copy_request_synced;

  logic [15:0] subframes_synced;
  logic [15:0] reports_synced;
  logic [15:0] subframes_count;
  logic [15:0] reports_count;
  logic [31:0] read_data;
  logic        table_enable;
  logic [6:0]  table_length;
  logic        table_format01a;
  logic [9:0]  table_low;
  logic [9:0]  table_high;
  logic [15:0] count_data;
  logic        flag_data;

  logic        fabric_active;
  logic        handshake_reset_n;
  logic        request_synced;
  logic        settings_acknowledge;
  logic        capture;
  logic        copy_clk;
  logic        copy_request;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign low_block = (ahb_haddr[11:4] == 8'h00);
  assign table_block = (ahb_haddr[11:8] == 4'h0) & (ahb_haddr[7:6] != 2'b00) & (ahb_haddr[7:6] != 2'b11) & (ahb_haddr[3:2] != 2'b11);
  assign mapped = (ahb_haddr[1:0] == 2'b00) & (low_block | table_block);
  assign accepted = transfer & mapped & (ahb_hsize == 3'b010);
  assign rejected = transfer & ~accepted;
  assign address_size = 3'(ahb_haddr[7:4] - 4'd4);

  // Register the data phase
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_settings_write <= 1'b0;
      error_first <= 1'b0;
      error_response <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
    end else if (ahb_hready) begin
      data_settings_write <= accepted & ahb_hwrite & (table_block | (ahb_haddr[3:2] == 2'b00));
      error_first <= rejected;
      error_response <= rejected;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      data_table <= table_block;
      data_size <= address_size;
      data_field <= ahb_haddr[3:2];
    end
  end

  // Register one-hot read selects to keep the read data path short
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      low_select <= '0;
      size_select <= '0;
      low_threshold_select <= '0;
      high_threshold_select <= '0;
    end else if (ahb_hready) begin
      for (int i = 0; i < 4; i++) begin
        low_select[i] <= accepted & ~ahb_hwrite & low_block & (ahb_haddr[3:2] == 2'(i));
      end
      for (int s = 0; s < SIZES; s++) begin
        size_select[s] <= accepted & ~ahb_hwrite & table_block & (address_size == 3'(s)) & (ahb_haddr[3:2] == 2'd0);
        low_threshold_select[s] <= accepted & ~ahb_hwrite & table_block & (address_size == 3'(s)) & (ahb_haddr[3:2] == 2'd1);
        high_threshold_select[s] <= accepted & ~ahb_hwrite & table_block & (address_size == 3'(s)) & (ahb_haddr[3:2] == 2'd2);
      end
    end
  end

  // Hold a settings write while a copy crosses
  assign copy_busy = settings_request | acknowledge_synced;
  assign ahb_hreadyout = ~error_first & ~(data_settings_write & copy_busy);
  assign ahb_hresp = error_response;
  assign commit = data_settings_write & ~copy_busy;

  // Write the settings registers
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      control_enable <= 1'b0;
      for (int s = 0; s < SIZES; s++) begin
        size_enable[s] <= 1'b0;
        size_length[s] <= '0;
        size_format01a[s] <= 1'b0;
        for (int l = 0; l < LEVELS; l++) begin
          threshold[s][l] <= '0;
        end
      end
    end else if (commit) begin
      if (!data_table) begin
        control_enable <= ahb_hwdata[0];
      end else begin
        case (data_field)
          2'd0: begin
            size_enable[data_size] <= ahb_hwdata[0];
            size_length[data_size] <= ahb_hwdata[14:8];
            size_format01a[data_size] <= ahb_hwdata[16];
          end
          2'd1: begin
            threshold[data_size][0] <= ahb_hwdata[9:0];
            threshold[data_size][1] <= ahb_hwdata[25:16];
          end
          2'd2: begin
            threshold[data_size][2] <= ahb_hwdata[9:0];
            threshold[data_size][3] <= ahb_hwdata[25:16];
          end
          default: ;
        endcase
      end
    end
  end

  // Pack the core word
  always_comb begin
    settings_registers[0] = control_enable;
    for (int s = 0; s < SIZES; s++) begin
      settings_registers[1 + 49 * s +: 49] = {threshold[s][3], threshold[s][2], threshold[s][1], threshold[s][0],
                                              size_format01a[s], size_length[s], size_enable[s]};
    end
  end

  // Select the read data
  always_comb begin
    table_enable = 1'b0;
    table_length = '0;
    table_format01a = 1'b0;
    table_low = '0;
    table_high = '0;
    for (int s = 0; s < SIZES; s++) begin
      table_enable = table_enable | (size_select[s] & size_enable[s]);
      table_length = table_length | ({7{size_select[s]}} & size_length[s]);
      table_format01a = table_format01a | (size_select[s] & size_format01a[s]);
      table_low = table_low | ({10{low_threshold_select[s]}} & threshold[s][0]) | ({10{high_threshold_select[s]}} & threshold[s][2]);
      table_high = table_high | ({10{low_threshold_select[s]}} & threshold[s][1]) | ({10{high_threshold_select[s]}} & threshold[s][3]);
    end
  end

  assign count_data = ({16{low_select[2]}} & subframes_count) | ({16{low_select[3]}} & reports_count);
  assign flag_data = (low_select[0] & control_enable) | (low_select[1] & (copy_pending | copy_busy)) | table_enable;
  assign read_data = {6'd0, table_high, 16'd0} | {15'd0, table_format01a, 1'b0, table_length, 8'd0}
                   | {22'd0, table_low} | {16'd0, count_data} | {31'd0, flag_data};

  assign ahb_hrdata = read_data;

  // Hold copies off until the first edge after a fabric reset
  // The reset clears the request while the core may still capture the bus, so the bus must not load during it.
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_running <= 1'b0;
    end else begin
      fabric_running <= 1'b1;
    end
  end

  // Start a copy when idle, but never while a settings write is in its data phase
  assign copy_start = fabric_running & ~copy_busy & (copy_pending | copy_request_synced) & ~data_settings_write;

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      copy_pending <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      if (commit) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        settings_request <= 1'b1;
      end else if (acknowledge_synced) begin
        settings_request <= 1'b0;
      end
    end
  end

  // Hold the crossing bus
  // The bus has no reset and loads only when a copy starts, so it stays stable through a fabric reset.
  hutt_clock_gate u_bus_clock_gate (
    .clk         (clk_fabric),
    .enable      (copy_start),
    .test_enable (test_se),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    settings_bus <= settings_registers;
  end

  // Synchronize the core handshake
  hutt_sync u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (ahb_hresetn),
    .d     (settings_acknowledge),
    .q     (acknowledge_synced)
  );

  hutt_sync u_copy_request_sync (
    .clk   (clk_fabric),
    .rst_n (ahb_hresetn),
    .d     (copy_request),
    .q     (copy_request_synced)
  );

  // Synchronize the Gray counts
  for (genvar i = 0; i < 16; i++) begin : g_count_sync
    hutt_sync u_subframes_sync (
      .clk   (clk_fabric),
      .rst_n (ahb_hresetn),
      .d     (subframes_gray[i]),
      .q     (subframes_synced[i])
    );

    hutt_sync u_reports_sync (
      .clk   (clk_fabric),
      .rst_n (ahb_hresetn),
      .d     (reports_gray[i]),
      .q     (reports_synced[i])
    );
  end

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      subframes_count <= '0;
      reports_count <= '0;
    end else begin
      subframes_count <= gray_to_binary(subframes_synced);
      reports_count <= gray_to_binary(reports_synced);
    end
  end

  // Core domain

  // Synchronize the fabric reset
  // Both edges pass the synchronizer, and the handshake reset changes only after a core edge.
  // It is held inactive during scan shift because the synchronizer is itself in a chain.
  hutt_sync u_fabric_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (ahb_hresetn),
    .q     (fabric_active)
  );

  assign handshake_reset_n = fabric_active | test_se;

  hutt_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (handshake_reset_n),
    .d     (settings_request),
    .q     (request_synced)
  );

  // Acknowledge the request
  // The handshake runs on through a core reset so that a held write never waits for the core.
  assign capture = request_synced & ~settings_acknowledge;

  always_ff @(posedge clk_core or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      settings_acknowledge <= 1'b0;
    end else if (capture) begin
      settings_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      settings_acknowledge <= 1'b0;
    end
  end

  // Capture the settings
  hutt_clock_gate u_copy_clock_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (test_se),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    settings <= settings_bus;
  end

  // Track the copy and ask for a fresh one
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings_valid <= 1'b0;
      copy_request <= 1'b0;
    end else begin
      if (!fabric_active) begin
        settings_valid <= 1'b0;
      end else if (capture) begin
        settings_valid <= 1'b1;
      end
      copy_request <= ~settings_valid;
    end
  end

endmodule
