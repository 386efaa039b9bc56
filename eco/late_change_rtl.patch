diff -ru a/rtl/bd_validator.sv b/rtl/bd_validator.sv
--- a/rtl/bd_validator.sv
+++ b/rtl/bd_validator.sv
@@ -41,9 +41,14 @@
   logic [18:0]  power_folded;
   logic [17:0]  power_wrapped;
   logic [16:0]  power_reduced;
-  logic [46:0]  power_result;
+  logic [47:0]  power_result;
   logic         power_take;
   logic         power_handoff;
+  logic [16:0]  subframe_weight;
+  logic [16:0]  power_weight;
+  logic [17:0]  alternate_sum;
+  logic [17:0]  alternate_difference;
+  logic [16:0]  alternate_y;
 
   logic         remainder_busy;
   logic [4:0]   remainder_steps;
@@ -52,7 +57,10 @@
   logic [7:0]   remainder_shifted;
   logic [6:0]   remainder_modulus;
   logic [6:0]   remainder_position;
-  logic [46:0]  remainder_result;
+  logic [47:0]  remainder_result;
+  logic [16:0]  remainder_alternate_y;
+  logic [6:0]   remainder_alternate;
+  logic [7:0]   remainder_alternate_shifted;
   logic         remainder_above;
   logic         remainder_common;
   logic [9:0]   remainder_threshold;
@@ -62,6 +70,12 @@
   logic [6:0]   decision_distance;
   logic         decision_ue;
   logic         decision_accept;
+  logic [7:0]   decision_alternate_offset;
+  logic [6:0]   decision_alternate_distance;
+  logic         decision_alternate_ue;
+  logic         decision_alternate_accept;
+  logic         decision_port1;
+  logic         decision_both;
   logic         decision_ready;
   logic         decide;
 
@@ -175,7 +189,8 @@
   always_ff @(posedge clk) begin
     if (power_take) begin
       power_y <= {1'b0, selected_result[27:12]};
-      power_result <= selected_result[46:0];
+      power_result <= selected_result;
+      power_weight <= subframe_weight;
     end else if (power_busy && power_steps != 5'd0) begin
       case (power_phase)
         2'd0: begin
@@ -193,8 +208,43 @@
     end
   end
 
+  // Weight of RNTI bit 0 in Y(k), A^(k+1) modulo 2^16 + 1
+  always_comb begin
+    case (decode_subframe)
+      4'd0: subframe_weight = 17'd39827;
+      4'd1: subframe_weight = 17'd63455;
+      4'd2: subframe_weight = 17'd50028;
+      4'd3: subframe_weight = 17'd9282;
+      4'd4: subframe_weight = 17'd45534;
+      4'd5: subframe_weight = 17'd8291;
+      4'd6: subframe_weight = 17'd30251;
+      4'd7: subframe_weight = 17'd39906;
+      4'd8: subframe_weight = 17'd64012;
+      4'd9: subframe_weight = 17'd16624;
+      4'd10: subframe_weight = 17'd29274;
+      4'd11: subframe_weight = 17'd57905;
+      4'd12: subframe_weight = 17'd942;
+      4'd13: subframe_weight = 17'd29870;
+      4'd14: subframe_weight = 17'd4866;
+      default: subframe_weight = 17'd5273;
+    endcase
+  end
+
+  // Y(k) of r XOR 1, the hash being linear in the RNTI
+  assign alternate_sum = {1'b0, power_y} + {1'b0, power_weight};
+  assign alternate_difference = {1'b0, power_y} - {1'b0, power_weight};
+
+  always_comb begin
+    if (power_result[12]) begin
+      alternate_y = alternate_difference[17] ? 17'(alternate_difference + 18'd65537) : alternate_difference[16:0];
+    end else begin
+      alternate_y = alternate_sum >= 18'd65537 ? 17'(alternate_sum - 18'd65537) : alternate_sum[16:0];
+    end
+  end
+
   // Divide Y by Q, one quotient bit a cycle
   assign remainder_shifted = {remainder, remainder_y[16]};
+  assign remainder_alternate_shifted = {remainder_alternate, remainder_alternate_y[16]};
   assign decide = remainder_busy && remainder_steps == 5'd0 && decision_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -230,6 +280,21 @@
     end
   end
 
+  // Divide the alternate Y alongside, for results of format 0
+  always_ff @(posedge clk) begin
+    if (power_handoff) begin
+      remainder_alternate_y <= alternate_y;
+      remainder_alternate <= 7'd0;
+    end else if (remainder_busy && remainder_steps != 5'd0) begin
+      remainder_alternate_y <= {remainder_alternate_y[15:0], 1'b0};
+      if (remainder_alternate_shifted >= {1'b0, remainder_modulus}) begin
+        remainder_alternate <= 7'(remainder_alternate_shifted - {1'b0, remainder_modulus});
+      end else begin
+        remainder_alternate <= remainder_alternate_shifted[6:0];
+      end
+    end
+  end
+
   // Compare the metric and check the common space while the division runs
   assign remainder_threshold = thresholds[10 * {remainder_result[11:9], remainder_result[8:7]} +: 10];
 
@@ -246,8 +311,16 @@
   assign decision_accept = remainder_above && (decision_ue || remainder_common);
   assign decision_ready = !report_valid || push_ready;
 
+  // Test r XOR 1 too when the engine flagged format 0
+  assign decision_alternate_offset = {1'b0, remainder_position} - {1'b0, remainder_alternate};
+  assign decision_alternate_distance = decision_alternate_offset[7] ? 7'(decision_alternate_offset + {1'b0, remainder_modulus}) : decision_alternate_offset[6:0];
+  assign decision_alternate_ue = decision_alternate_distance < ((decision_level[1]) ? 7'd2 : 7'd6);
+  assign decision_alternate_accept = remainder_result[47] && remainder_above && (decision_alternate_ue || remainder_common);
+  assign decision_port1 = decision_alternate_accept && !decision_accept;
+  assign decision_both = decision_alternate_accept && decision_accept;
+
   assign result_done = decide;
-  assign report_accepted = decide && decision_accept;
+  assign report_accepted = decide && (decision_accept || decision_alternate_accept);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -263,7 +336,7 @@
 
   always_ff @(posedge clk) begin
     if (report_accepted) begin
-      report_data <= {2'b00, decode_sequence, remainder_result[46:38], 2'b00, remainder_common, decode_subframe, remainder_result[37:28], remainder_result[11:9], remainder_result[8:7], remainder_result[6:0], remainder_result[27:12]};
+      report_data <= {2'b00, decode_sequence, remainder_result[46:38], decision_both, decision_port1, remainder_common, decode_subframe, remainder_result[37:28], remainder_result[11:9], remainder_result[8:7], remainder_result[6:0], remainder_result[27:13], remainder_result[12] ^ decision_port1};
     end
   end
 
diff -ru a/rtl/eng_ctrl.sv b/rtl/eng_ctrl.sv
--- a/rtl/eng_ctrl.sv
+++ b/rtl/eng_ctrl.sv
@@ -20,6 +20,7 @@
   output logic [7:0]  decoder_length,
   input  logic        decoder_done,
   input  logic [15:0] decoder_residue,
+  input  logic        decoder_first_bit,
   input  logic [9:0]  decoder_metric,
   input  logic [8:0]  decoder_mismatches,
 
@@ -175,7 +176,7 @@
       res_credits <= res_credits - {1'b0, send} + {1'b0, res_ready};
       if (finishing) begin
         result_pending <= 1'b1;
-        res_data <= {1'b0, decoder_mismatches, decoder_metric, decoder_residue, slot_descriptor[decode_slot][11:0]};
+        res_data <= {slot_descriptor[decode_slot][19] & !decoder_first_bit, decoder_mismatches, decoder_metric, decoder_residue, slot_descriptor[decode_slot][11:0]};
       end else if (send) begin
         result_pending <= 1'b0;
       end
diff -ru a/rtl/hutt_engine.sv b/rtl/hutt_engine.sv
--- a/rtl/hutt_engine.sv
+++ b/rtl/hutt_engine.sv
@@ -47,6 +47,7 @@
   logic [7:0]  decoder_length;
   logic        decoder_done;
   logic [15:0] decoder_residue;
+  logic        decoder_first_bit;
   logic [9:0]  decoder_metric;
   logic [8:0]  decoder_mismatches;
 
@@ -112,6 +113,7 @@
     .decoder_length     (decoder_length),
     .decoder_done       (decoder_done),
     .decoder_residue    (decoder_residue),
+    .decoder_first_bit  (decoder_first_bit),
     .decoder_metric     (decoder_metric),
     .decoder_mismatches (decoder_mismatches),
     .res_valid          (res_valid),
@@ -169,7 +171,7 @@
     .residue             (decoder_residue),
     .metric              (decoder_metric),
     .mismatches          (decoder_mismatches),
-    .first_bit           (),
+    .first_bit           (decoder_first_bit),
     .buffer_read_enable  (buffer_read_enable),
     .buffer_read_address (buffer_read_address),
     .buffer_read_data    (buffer_read_data)
