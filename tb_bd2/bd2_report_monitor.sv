// Report stream monitor

`timescale 1ns / 1ps

module bd2_report_monitor (
  input logic        rpt_tvalid,
  input logic        rpt_tready,
  input logic [63:0] rpt_tdata,
  input logic        rpt_tlast,
  input bit          core_acted
);

  longint cycle = 0;
  longint beats = 0;
  longint held_beat = -1;
  longint swapped_beat = -1;
  bit     holding = 1'b0;
  logic [63:0] held_tdata;
  logic   held_tlast;

  // Faults for the comparison's self-test, applied to what is printed only
  initial begin
    void'($value$plusargs("bd2_late_beat=%d", held_beat));
    void'($value$plusargs("bd2_swap_beat=%d", swapped_beat));
  end

  function automatic void print(longint at, logic [63:0] tdata, logic tlast);
    $display("BD2_BEAT %0d %016h %0d", at, tdata, tlast);
  endfunction

  // Take each handshake at the bench's own sampling point, just ahead of the rising edge
  always @(hutt_bd_tb.core_sample) begin
    cycle++;
    if (holding && swapped_beat < 0) begin
      print(cycle, held_tdata, held_tlast);
      holding = 1'b0;
    end
    if (core_acted && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      if (beats == held_beat || beats == swapped_beat) begin
        held_tdata = rpt_tdata;
        held_tlast = rpt_tlast;
        holding = 1'b1;
      end else begin
        print(cycle, rpt_tdata, rpt_tlast);
        if (holding && swapped_beat >= 0) begin
          print(cycle, held_tdata, held_tlast);
          holding = 1'b0;
        end
      end
      beats++;
    end
  end

  final begin
    $display("BD2_MONITOR cycles %0d beats %0d", cycle, beats);
  end

endmodule

bind hutt_bd_tb bd2_report_monitor u_bd2_report_monitor (
  .rpt_tvalid (rpt_tvalid),
  .rpt_tready (rpt_tready),
  .rpt_tdata  (rpt_tdata),
  .rpt_tlast  (rpt_tlast),
  .core_acted (core_acted)
);
