// Register block settings crossing testbench

`timescale 1ns / 1ps

module bd_regs_crossing_tb;

  localparam real FABRIC_PERIOD = 10.0;
  localparam real CORE_PERIOD = 7.5;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.5;
  localparam real COPY_LIMIT = 8 * FABRIC_PERIOD + 8 * CORE_PERIOD;
  localparam real SETTLE_MARGIN = 60.0;
  localparam real WATCHDOG = 5_000_000.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int GROUP_RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 6;
  localparam int BUSY_CYCLES = 200;
  localparam int PRINT_LIMIT = 20;
  localparam int MIN_SWEEP_CYCLES = 12;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SIZE0 = 12'h040;
  localparam logic [31:0] FIRST_SIZE = 32'h0000_2801;
  localparam logic [31:0] SECOND_SIZE = 32'h0000_3c01;
  localparam logic [392:0] RESET_WORD = '0;

  // Known failing case of release 1.2
  localparam real KNOWN_PHASE = 1.25;
  localparam real KNOWN_ALIGN = 615.0;
  localparam real KNOWN_ADDRESS = 625.0;
  localparam real KNOWN_REQUEST = 645.0;
  localparam real KNOWN_RESET = 656.0;
  localparam int KNOWN_CYCLE = 3;
  localparam real KNOWN_OFFSET = 1.0;
  localparam int KNOWN_LENGTH = 3;

  typedef enum int {NO_RESET, FABRIC_RESET, CORE_RESET, BOTH_RESETS} reset_kind_t;

  typedef enum int {BUS_REQUEST, BUS_CAPTURE, WHOLE_WORD, COPY_TIME, COPY_DROP, COPY_START, FINAL_COPY,
                    REGISTER_PORT, CHECK_KINDS} check_t;

  logic clk_fabric = 1'b0;
  logic clk_core = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  logic master_select = 1'b0;
  logic [1:0] master_trans = IDLE;
  logic master_write = 1'b0;
  logic [11:0] master_address = '0;
  logic [31:0] master_data = '0;

  // Drive IDLE from the master while the fabric reset is low, as a master in reset does
  wire ahb_hsel = ahb_hresetn & master_select;
  wire [1:0] ahb_htrans = ahb_hresetn ? master_trans : IDLE;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire settings_valid;
  wire [392:0] settings;

  bd_regs u_regs (
    .clk_fabric     (clk_fabric),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (master_address),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (master_write),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (master_data),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .test_se        (1'b0),
    .settings_valid (settings_valid),
    .settings       (settings),
    .subframes_gray (16'd0),
    .reports_gray   (16'd0)
  );

  // Clocks
  // The fabric clock rises at 5 ns and every 10 ns after. Each group restarts the core clock, whose first rising
  // edge comes at the group's start plus the phase plus half a period.
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  realtime core_phase = KNOWN_PHASE;
  realtime core_origin = KNOWN_PHASE + CORE_PERIOD / 2;
  realtime group_start = 0.0;
  event core_restart;

  initial begin
    forever begin
      fork
        begin
          #(core_phase);
          forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
        end
        @(core_restart);
      join_any
      disable fork;
      clk_core = 1'b0;
    end
  end

  // Failure bookkeeping
  string check_names [CHECK_KINDS];
  int check_counts [CHECK_KINDS];
  int check_failures [CHECK_KINDS];
  int failures = 0;
  int scenarios = 0;
  int failing_scenarios = 0;
  bit scenario_failed = 1'b0;
  bit scenario_bus_failed = 1'b0;
  string scenario_label = "start";
  bit monitoring = 1'b0;

  initial begin
    check_names[BUS_REQUEST] = "bus stable while settings_request is 1";
    check_names[BUS_CAPTURE] = "bus stable while a core capture is pending";
    check_names[WHOLE_WORD] = "valid core copy is one whole word";
    check_names[COPY_TIME] = "copy valid within 8 fabric plus 8 core cycles";
    check_names[COPY_DROP] = "copy invalid from the third core edge of a fabric reset";
    check_names[COPY_START] = "fresh copy starts on the second fabric edge after the release";
    check_names[FINAL_COPY] = "settled core copy";
    check_names[REGISTER_PORT] = "register port";
  end

  function automatic void count(input check_t check);
    check_counts[check]++;
  endfunction

  function automatic void fail(input check_t check, input string message);
    failures++;
    check_failures[check]++;
    scenario_failed = 1'b1;
    if (check == BUS_REQUEST || check == BUS_CAPTURE) begin
      scenario_bus_failed = 1'b1;
    end
    if (check_failures[check] <= PRINT_LIMIT) begin
      $display("regs crossing: FAIL [%s] %s: %s", scenario_label, check_names[check], message);
    end
    if (check_failures[check] == PRINT_LIMIT) begin
      $display("regs crossing: further failures of \"%s\" are counted but not printed", check_names[check]);
    end
  endfunction

  // Name a core word by the settings it holds
  logic [392:0] first_word = 'x;
  logic [392:0] second_word = 'x;

  function automatic string describe(input logic [392:0] word);
    if ($isunknown(word)) begin
      return "an unknown word";
    end else if (word === RESET_WORD) begin
      return "the reset values";
    end else if (word === first_word) begin
      return $sformatf("SIZE 0 = 0x%08h", FIRST_SIZE);
    end else if (word === second_word) begin
      return $sformatf("SIZE 0 = 0x%08h", SECOND_SIZE);
    end
    return $sformatf("a mixture (low bits %h)", word[63:0]);
  endfunction

  function automatic bit is_whole(input logic [392:0] word);
    return !$isunknown(word) && (word === RESET_WORD || word === first_word || word === second_word);
  endfunction

  // Crossing monitors
  // In zero-delay simulation a capture edge and a bus load on one time step both read the old bus, so the checks
  // compare event times and take each level from before the current time step.
  wire pending = ~u_regs.settings_acknowledge & (u_regs.request_synced | u_regs.u_request_sync.stage1);

  step_start_value request_start (.value(u_regs.settings_request));
  step_start_value stage_start (.value(u_regs.u_request_sync.stage1));
  step_start_value synced_start (.value(u_regs.request_synced));
  step_start_value acknowledge_start (.value(u_regs.settings_acknowledge));
  step_start_value pending_start (.value(pending));

  realtime capture_time = -1.0;
  realtime bus_time = -1.0;
  realtime flagged_time = -1.0;
  realtime first_request_rise = -1.0;
  realtime release_request_rise = -1.0;
  bit release_armed = 1'b0;
  int bus_changes = 0;
  int capture_edges = 0;

  always @(posedge u_regs.settings_request) begin
    if (first_request_rise < 0) begin
      first_request_rise = $realtime;
    end
    if (release_armed && release_request_rise < 0) begin
      release_request_rise = $realtime;
    end
  end

  function automatic string handshake_state();
    return $sformatf("before it settings_request %b, request synchronizer %b%b, settings_acknowledge %b",
                     request_start.at_start(), stage_start.at_start(), synced_start.at_start(),
                     acknowledge_start.at_start());
  endfunction

  // Check every change of the crossing bus
  always @(u_regs.settings_bus) begin
    bus_time = $realtime;
    if (monitoring) begin
      bus_changes++;
      count(BUS_REQUEST);
      count(BUS_CAPTURE);
      if (request_start.at_start() !== 1'b0) begin
        fail(BUS_REQUEST, $sformatf("settings_bus changed at %0.3f ns to %s while settings_request was 1",
                                    $realtime, describe(u_regs.settings_bus)));
      end else if (capture_time == $realtime) begin
        flagged_time = $realtime;
        fail(BUS_CAPTURE, $sformatf("settings_bus changed at %0.3f ns to %s on a core capture edge, %s",
                                    $realtime, describe(u_regs.settings_bus), handshake_state()));
      end else if (pending_start.at_start() !== 1'b0) begin
        flagged_time = $realtime;
        fail(BUS_CAPTURE, $sformatf("settings_bus changed at %0.3f ns to %s while a core capture was pending, %s",
                                    $realtime, describe(u_regs.settings_bus), handshake_state()));
      end
    end
  end

  // Check every capture edge against a bus change on the same time step
  always @(posedge u_regs.copy_clk) begin
    capture_time = $realtime;
    if (monitoring) begin
      capture_edges++;
      count(BUS_CAPTURE);
      if (bus_time == $realtime && flagged_time != $realtime) begin
        flagged_time = $realtime;
        fail(BUS_CAPTURE, $sformatf("core capture edge at %0.3f ns on the time step of a settings_bus change",
                                    $realtime));
      end
    end
  end

  // Check the valid core copy in the middle of every clk_core cycle
  always @(negedge clk_core) begin
    if (monitoring) begin
      count(WHOLE_WORD);
      if ($isunknown(settings_valid)) begin
        fail(WHOLE_WORD, $sformatf("settings_valid is unknown at %0.3f ns", $realtime));
      end else if (settings_valid && !is_whole(settings)) begin
        fail(WHOLE_WORD, $sformatf("settings_valid is 1 at %0.3f ns with %s", $realtime, describe(settings)));
      end
    end
  end

  // Time arithmetic in whole picoseconds
  function automatic longint picoseconds(input realtime value);
    return $rtoi(value * 1000.0 + 0.5);
  endfunction

  // Return the first edge of a clock at or after a time
  function automatic realtime edge_at_or_after(input realtime value, input realtime origin, input realtime period);
    longint target;
    longint first;
    longint step;
    longint cycles;
    target = picoseconds(value);
    first = picoseconds(origin);
    step = picoseconds(period);
    cycles = (target <= first) ? 0 : (target - first + step - 1) / step;
    return (first + cycles * step) / 1000.0;
  endfunction

  function automatic realtime fabric_edge_at_or_after(input realtime value);
    return edge_at_or_after(value, FABRIC_PERIOD / 2, FABRIC_PERIOD);
  endfunction

  function automatic realtime max_time(input realtime a, input realtime b);
    return (a > b) ? a : b;
  endfunction

  task automatic wait_until(input realtime value);
    if (value > $realtime) begin
      #(value - $realtime);
    end
  endtask

  // AHB-Lite master
  // Each task starts and ends DRIVE_DELAY after a fabric edge and samples HREADY, HRDATA and HRESP just before the
  // next edge.
  realtime last_edge = 0.0;
  int fabric_resets = 0;

  always @(negedge ahb_hresetn) begin
    fabric_resets++;
  end

  task automatic fabric_edge();
    last_edge = fabric_edge_at_or_after($realtime);
    wait_until(last_edge + DRIVE_DELAY);
  endtask

  task automatic drive_address(input logic active, input logic write, input logic [11:0] address);
    master_select = active;
    master_trans = active ? NONSEQ : IDLE;
    master_write = write;
    master_address = address;
  endtask

  task automatic bus_cycle(output logic ready, output logic [31:0] read_data, output logic response);
    wait_until(last_edge + FABRIC_PERIOD - SAMPLE_LEAD);
    ready = ahb_hreadyout;
    read_data = ahb_hrdata;
    response = ahb_hresp;
    fabric_edge();
  endtask

  // Run the cycles of one phase until HREADY ends it
  int phase_cycles = 0;
  int last_held_cycles = 0;

  task automatic finish_phase(output logic [31:0] read_data, output logic response);
    logic ready;
    int cycles;
    cycles = 0;
    do begin
      bus_cycle(ready, read_data, response);
      cycles++;
    end while (ready !== 1'b1 && cycles < BUSY_CYCLES);
    phase_cycles = cycles;
    if (ready !== 1'b1) begin
      count(REGISTER_PORT);
      fail(REGISTER_PORT, $sformatf("HREADYOUT held low for %0d cycles", cycles));
    end
  endtask

  // Read STATUS every cycle until busy reads 0, with one read already in its address phase
  task automatic read_status_until_idle(output realtime busy_fall);
    logic [31:0] read_data;
    logic response;
    int cycles;
    busy_fall = -1.0;
    cycles = 0;
    while (busy_fall < 0 && cycles < BUSY_CYCLES) begin
      finish_phase(read_data, response);
      cycles++;
      if (read_data[0] === 1'b0) begin
        busy_fall = last_edge - FABRIC_PERIOD;
      end
    end
    drive_address(1'b0, 1'b0, STATUS);
    finish_phase(read_data, response);
    count(REGISTER_PORT);
    if (busy_fall < 0) begin
      fail(REGISTER_PORT, $sformatf("STATUS.busy still 1 after %0d reads", cycles));
    end
  endtask

  task automatic wait_idle(output realtime busy_fall);
    logic [31:0] read_data;
    logic response;
    drive_address(1'b1, 1'b0, STATUS);
    finish_phase(read_data, response);
    read_status_until_idle(busy_fall);
  endtask

  // Write one register, and follow it with STATUS reads until busy falls if asked
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit watch,
                                output realtime address_edge, output realtime data_end, output realtime busy_fall,
                                output bit complete);
    logic [31:0] read_data;
    logic response;
    int resets;
    resets = fabric_resets;
    busy_fall = -1.0;

    drive_address(1'b1, 1'b1, address);
    finish_phase(read_data, response);
    address_edge = last_edge;

    master_data = data;
    drive_address(watch, 1'b0, STATUS);
    finish_phase(read_data, response);
    data_end = last_edge;

    complete = (resets == fabric_resets) && ahb_hresetn;
    if (complete) begin
      count(REGISTER_PORT);
      if (response !== 1'b0) begin
        fail(REGISTER_PORT, $sformatf("write of 0x%08h to 0x%03h got HRESP %b", data, address, response));
      end
    end

    if (watch) begin
      read_status_until_idle(busy_fall);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read_data);
    logic response;
    drive_address(1'b1, 1'b0, address);
    finish_phase(read_data, response);
    drive_address(1'b0, 1'b0, address);
    finish_phase(read_data, response);
    count(REGISTER_PORT);
    if (response !== 1'b0) begin
      fail(REGISTER_PORT, $sformatf("read of 0x%03h got HRESP %b", address, response));
    end
  endtask

  // Wait for the next fabric edge whose place in the 30 ns pattern of both clocks is fixed
  task automatic align(input realtime not_before);
    realtime start;
    start = fabric_edge_at_or_after(max_time($realtime, not_before));
    while ((picoseconds(start - group_start) % 30000) != 15000) begin
      start += FABRIC_PERIOD;
    end
    last_edge = start;
    wait_until(start + DRIVE_DELAY);
  endtask

  // Resets
  // A reset of n cycles is low for at least n whole periods of its clock and is released just after an edge.
  task automatic fabric_reset_pulse(input realtime at, input int cycles, output realtime release_time);
    wait_until(at);
    ahb_hresetn = 1'b0;
    release_time = fabric_edge_at_or_after(at + cycles * FABRIC_PERIOD - DRIVE_DELAY) + DRIVE_DELAY;
    wait_until(release_time);
    ahb_hresetn = 1'b1;
    release_request_rise = -1.0;
    release_armed = 1'b1;
  endtask

  task automatic core_reset_pulse(input realtime at, input int cycles, output realtime release_time);
    wait_until(at);
    core_rst_n = 1'b0;
    release_time = edge_at_or_after(at + cycles * CORE_PERIOD - DRIVE_DELAY, core_origin, CORE_PERIOD) + DRIVE_DELAY;
    wait_until(release_time);
    core_rst_n = 1'b1;
  endtask

  // Check that the core drops its copy by the third clk_core edge of a fabric reset and keeps it invalid
  task automatic watch_drop(input realtime at);
    wait_until(at);
    repeat (3) @(posedge clk_core);
    do begin
      @(negedge clk_core);
      count(COPY_DROP);
      if (settings_valid !== 1'b0) begin
        fail(COPY_DROP, $sformatf("settings_valid is %b at %0.3f ns, after the third clk_core edge of the reset",
                                  settings_valid, $realtime));
      end
    end while (!ahb_hresetn);
  endtask

  realtime longest_copy = 0.0;
  string longest_label = "";

  // Wait for the core copy to show a word, and check the time it took
  // With strict set, the copy must stay invalid until the word appears.
  task automatic expect_copy(input realtime from, input logic [392:0] word, input bit strict, input string what);
    realtime limit;
    realtime shown;
    limit = from + COPY_LIMIT;
    shown = -1.0;
    while (shown < 0 && $realtime < limit + CORE_PERIOD) begin
      @(negedge clk_core);
      if (settings_valid === 1'b1 && settings === word) begin
        shown = $realtime - CORE_PERIOD / 2;
      end else if (strict && settings_valid !== 1'b0) begin
        count(COPY_DROP);
        fail(COPY_DROP, $sformatf("settings_valid is %b at %0.3f ns with %s before the fresh copy of %s",
                                  settings_valid, $realtime, describe(settings), what));
        strict = 1'b0;
      end
    end
    count(COPY_TIME);
    if (shown >= 0 && shown - from > longest_copy) begin
      longest_copy = shown - from;
      longest_label = scenario_label;
    end
    if (shown < 0 || shown > limit) begin
      fail(COPY_TIME, $sformatf("%s not valid in the core by %0.3f ns (%0.1f ns after %0.3f ns)",
                                what, limit, COPY_LIMIT, from));
    end
  endtask

  // Start a group with both resets, the core clock at a new phase, and the first copy checked
  task automatic start_group(input realtime phase);
    realtime fabric_release;
    realtime core_release;
    if ($realtime > 0) begin
      @(negedge clk_fabric);
      ahb_hresetn = 1'b0;
      core_rst_n = 1'b0;
      group_start = $realtime;
      core_phase = phase;
      core_origin = group_start + phase + CORE_PERIOD / 2;
      -> core_restart;
    end
    scenario_label = $sformatf("phase %0.2f ns, start", phase);

    fabric_release = fabric_edge_at_or_after(group_start + GROUP_RESET_CYCLES * FABRIC_PERIOD) + DRIVE_DELAY;
    wait_until(fabric_release);
    ahb_hresetn = 1'b1;
    core_release = edge_at_or_after($realtime, core_origin, CORE_PERIOD) + DRIVE_DELAY;
    wait_until(core_release);
    core_rst_n = 1'b1;
    monitoring = 1'b1;

    expect_copy(core_release, RESET_WORD, 1'b1, "the reset values");
    fabric_edge();
  endtask

  // Run one scenario: two writes, then resets at a time counted from the second write's address edge
  task automatic run_scenario(input reset_kind_t kind, input bit held, input int cycle, input realtime offset,
                              input int length, input realtime not_before, output realtime span);
    realtime address_edge;
    realtime data_end;
    realtime busy_fall;
    realtime reset_at;
    realtime fabric_release;
    realtime core_release;
    realtime copy_from;
    logic [392:0] expected_word;
    logic [31:0] expected_size;
    logic [31:0] read_data;
    bit complete;
    bit strict;
    int held_cycles;

    scenarios++;
    scenario_failed = 1'b0;
    scenario_bus_failed = 1'b0;
    span = -1.0;

    // Load the first settings and let their copy finish
    write_register(SIZE0, FIRST_SIZE, 1'b0, address_edge, data_end, busy_fall, complete);
    if ($isunknown(first_word)) begin
      first_word = u_regs.settings_registers;
    end
    expect_copy(data_end, first_word, 1'b0, $sformatf("SIZE 0 = 0x%08h", FIRST_SIZE));
    fabric_edge();
    wait_idle(busy_fall);
    repeat (IDLE_CYCLES) fabric_edge();

    // Write the second settings with the resets on their way
    align(not_before);
    reset_at = last_edge + FABRIC_PERIOD * (cycle + 1) + offset;
    fabric_release = 0.0;
    core_release = 0.0;
    first_request_rise = -1.0;
    release_armed = 1'b0;
    fork
      begin
        write_register(SIZE0, SECOND_SIZE, kind == NO_RESET && !held, address_edge, data_end, busy_fall,
                       complete);
        if (complete && $isunknown(second_word)) begin
          second_word = u_regs.settings_registers;
        end
        if (held) begin
          write_register(SIZE0, FIRST_SIZE, 1'b0, address_edge, data_end, busy_fall, complete);
          held_cycles = phase_cycles;
          last_held_cycles = held_cycles;
        end
      end
      if (kind == FABRIC_RESET || kind == BOTH_RESETS) begin
        fabric_reset_pulse(reset_at, length, fabric_release);
      end
      if (kind == FABRIC_RESET || kind == BOTH_RESETS) begin
        watch_drop(reset_at);
      end
      if (kind == CORE_RESET) begin
        core_reset_pulse(reset_at, CORE_RESET_CYCLES, core_release);
      end
      if (kind == BOTH_RESETS) begin
        core_reset_pulse(reset_at + 2 * FABRIC_PERIOD, CORE_RESET_CYCLES, core_release);
      end
    join
    if (kind == NO_RESET && !held) begin
      span = busy_fall - address_edge;
    end
    if (kind == NO_RESET && held) begin
      count(REGISTER_PORT);
      if (held_cycles < 2) begin
        fail(REGISTER_PORT, "a write during the copy of the one before it was not held");
      end
    end

    // Wait for the copy that the interface promises
    if (kind == FABRIC_RESET || kind == BOTH_RESETS) begin
      expected_word = RESET_WORD;
      expected_size = '0;
      copy_from = max_time(fabric_release, core_release);
      strict = 1'b1;
    end else if (held) begin
      expected_word = first_word;
      expected_size = FIRST_SIZE;
      copy_from = data_end;
      strict = 1'b0;
    end else begin
      expected_word = second_word;
      expected_size = SECOND_SIZE;
      copy_from = max_time(data_end, core_release);
      strict = 1'b0;
    end
    expect_copy(copy_from, expected_word, strict, describe(expected_word));
    if (kind == FABRIC_RESET || kind == BOTH_RESETS) begin
      count(COPY_START);
      if (release_request_rise != fabric_edge_at_or_after(fabric_release) + FABRIC_PERIOD) begin
        fail(COPY_START, $sformatf("settings_request rose at %0.3f ns after the release at %0.3f ns",
                                   release_request_rise, fabric_release));
      end
    end

    // Let the crossing settle and check the outcome
    wait_until(copy_from + COPY_LIMIT + SETTLE_MARGIN);
    fabric_edge();
    count(FINAL_COPY);
    if (settings_valid !== 1'b1 || settings !== expected_word) begin
      fail(FINAL_COPY, $sformatf("settings_valid %b with %s at %0.3f ns, expected %s", settings_valid,
                                 describe(settings), $realtime, describe(expected_word)));
    end
    read_register(STATUS, read_data);
    count(REGISTER_PORT);
    if (read_data !== 32'd0) begin
      fail(REGISTER_PORT, $sformatf("STATUS reads 0x%08h after the crossing settled", read_data));
    end
    read_register(SIZE0, read_data);
    count(REGISTER_PORT);
    if (read_data !== expected_size) begin
      fail(REGISTER_PORT, $sformatf("SIZE 0 reads 0x%08h, expected 0x%08h", read_data, expected_size));
    end
    if (scenario_failed) begin
      failing_scenarios++;
    end
  endtask

  function automatic string kind_name(input reset_kind_t kind, input int length, input bit held);
    if (held) begin
      if (kind == NO_RESET) begin
        return "held write, no reset";
      end
      return $sformatf("held write, fabric reset %0d cycles", length);
    end
    case (kind)
      FABRIC_RESET: begin
        if (length == 1) begin
          return "fabric reset 1 cycle";
        end
        return $sformatf("fabric reset %0d cycles", length);
      end
      CORE_RESET: return $sformatf("core reset %0d cycles", CORE_RESET_CYCLES);
      BOTH_RESETS: return $sformatf("fabric reset %0d cycles, core reset 2 cycles later", length);
      default: return "no reset";
    endcase
  endfunction

  // Sweep one reset kind over every cycle of the copy and the chosen offsets
  task automatic run_group(input realtime phase, input reset_kind_t kind, input bit held, input int length,
                           input int last_cycle, input int offsets);
    int group_scenarios;
    int group_failing;
    int group_bus_failing;
    string failing_list;
    realtime offset;
    realtime span;
    group_scenarios = 0;
    group_failing = 0;
    group_bus_failing = 0;
    failing_list = "";
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      for (int index = 0; index < offsets; index++) begin
        offset = 1.0 + 2.5 * index;
        scenario_label = $sformatf("phase %0.2f ns, %s at edge %0d + %0.1f ns", phase, kind_name(kind, length, held),
                                   cycle, offset);
        run_scenario(kind, held, cycle, offset, length, 0.0, span);
        group_scenarios++;
        if (scenario_failed) begin
          group_failing++;
        end
        if (scenario_bus_failed) begin
          group_bus_failing++;
          failing_list = {failing_list, $sformatf(" %0d+%0.1f", cycle, offset)};
        end
      end
    end
    if (group_bus_failing > 0) begin
      failing_list = {", bus checks failing at edge + ns:", failing_list};
    end
    $display("regs crossing: phase %0.2f ns, %s: %0d scenarios, %0d failing%s", phase, kind_name(kind, length, held),
             group_scenarios, group_failing, failing_list);
  endtask

  initial begin
    #(WATCHDOG);
    $display("regs crossing: FAIL, watchdog at %0.0f ns", $realtime);
    $fatal(1, "regs crossing: watchdog");
  end

  initial begin
    int lengths [3];
    realtime phase;
    realtime span;
    int last_cycle;
    int checks;
    int failures_before;

    lengths[0] = 1;
    lengths[1] = 2;
    lengths[2] = 5;

    $display("regs crossing: edge 0 ends the address phase of the write of SIZE 0 = 0x%08h, and each reset falls at an edge plus an offset",
             SECOND_SIZE);

    // Reproduce the known case with absolute times
    start_group(KNOWN_PHASE);
    scenario_label = "known case";
    run_scenario(FABRIC_RESET, 1'b0, KNOWN_CYCLE, KNOWN_OFFSET, KNOWN_LENGTH, KNOWN_ALIGN, span);
    count(REGISTER_PORT);
    if (first_request_rise != KNOWN_REQUEST) begin
      fail(REGISTER_PORT, $sformatf("known case not reproduced: settings_request rose at %0.3f ns", first_request_rise));
    end
    $display("regs crossing: known case, phase %0.2f ns, SIZE 0 = 0x%08h at %0.0f ns, settings_request rose at %0.3f ns, ahb_hresetn low at %0.0f ns for %0d cycles: %s",
             KNOWN_PHASE, SECOND_SIZE, KNOWN_ADDRESS, first_request_rise, KNOWN_RESET, KNOWN_LENGTH,
             scenario_failed ? "failing" : "passing");

    // Sweep every phase
    for (int index = 0; index < 6; index++) begin
      phase = 1.25 * ((index + 1) % 6);
      start_group(phase);
      failures_before = failures;
      scenario_label = $sformatf("phase %0.2f ns, no reset", phase);
      run_scenario(NO_RESET, 1'b0, 0, 0.0, 0, 0.0, span);
      last_cycle = $rtoi(span / FABRIC_PERIOD + 0.5);
      $display("regs crossing: phase %0.2f ns, no reset: %0d cycles from the address edge to the fall of STATUS.busy, %0d failures",
               phase, last_cycle, failures - failures_before);
      if (last_cycle < MIN_SWEEP_CYCLES) begin
        last_cycle = MIN_SWEEP_CYCLES;
      end

      for (int length = 0; length < 3; length++) begin
        run_group(phase, FABRIC_RESET, 1'b0, lengths[length], last_cycle, 4);
      end
      run_group(phase, CORE_RESET, 1'b0, 0, last_cycle, 4);
      run_group(phase, BOTH_RESETS, 1'b0, 3, last_cycle, 1);

      // Write again while the copy crosses, once alone and once with a fabric reset in every cycle
      scenario_label = $sformatf("phase %0.2f ns, held write, no reset", phase);
      failures_before = failures;
      run_scenario(NO_RESET, 1'b1, 0, 0.0, 0, 0.0, span);
      $display("regs crossing: phase %0.2f ns, held write, no reset: data phase of %0d cycles, %0d failures", phase,
               last_held_cycles, failures - failures_before);
      run_group(phase, FABRIC_RESET, 1'b1, 3, 2 * last_cycle + 2, 1);
    end

    // Report every check
    $display("regs crossing: %0d settings_bus changes and %0d core capture edges watched", bus_changes, capture_edges);
    $display("regs crossing: longest copy %0.3f ns of the %0.1f ns allowed [%s]", longest_copy, COPY_LIMIT,
             longest_label);
    checks = 0;
    for (int check = 0; check < CHECK_KINDS; check++) begin
      checks += check_counts[check];
      $display("regs crossing: check \"%s\": %0d checks, %0d failures", check_names[check], check_counts[check],
               check_failures[check]);
    end
    if (failures == 0) begin
      $display("regs crossing: PASS, %0d scenarios, %0d checks, 0 failures", scenarios, checks);
      $finish;
    end
    $display("regs crossing: FAIL, %0d of %0d scenarios failing, %0d checks, %0d failures", failing_scenarios,
             scenarios, checks, failures);
    $fatal(1, "regs crossing: failures");
  end

endmodule

// Value of a signal at the start of the current time step
module step_start_value (
  input logic value
);

  realtime changed = -1.0;
  logic seen = 1'bx;
  logic previous = 1'bx;

  always @(value) begin
    if ($realtime != changed) begin
      previous = seen;
      changed = $realtime;
    end
    seen = value;
  end

  function automatic logic at_start();
    return ($realtime == changed) ? previous : value;
  endfunction

endmodule
