diff -ru a/rtl/bd_validator.sv b/rtl/bd_validator.sv
--- a/rtl/bd_validator.sv
+++ b/rtl/bd_validator.sv
@@ -41,9 +41,17 @@
   logic [18:0]  power_folded;
   logic [17:0]  power_wrapped;
   logic [16:0]  power_reduced;
-  logic [46:0]  power_result;
+  logic [47:0]  power_result;
   logic         power_take;
   logic         power_handoff;
+  logic [16:0]  alternate_y;
+  logic [31:0]  alternate_y_wide;
+  logic [31:0]  alternate_sum [3];
+  logic [31:0]  alternate_terms [3];
+  logic [18:0]  alternate_fold_sum;
+  logic [18:0]  alternate_folded;
+  logic [17:0]  alternate_wrapped;
+  logic [16:0]  alternate_reduced;
 
   logic         remainder_busy;
   logic [4:0]   remainder_steps;
@@ -52,7 +60,10 @@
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
@@ -62,6 +73,12 @@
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
 
@@ -175,7 +192,7 @@
   always_ff @(posedge clk) begin
     if (power_take) begin
       power_y <= {1'b0, selected_result[27:12]};
-      power_result <= selected_result[46:0];
+      power_result <= selected_result;
     end else if (power_busy && power_steps != 5'd0) begin
       case (power_phase)
         2'd0: begin
@@ -193,8 +210,38 @@
     end
   end
 
+  // Raise r XOR 1 alongside, with the same steps
+  assign alternate_y_wide = {15'd0, alternate_y};
+  assign alternate_sum[0] = (alternate_y_wide << 15) + (alternate_y_wide << 12) + (alternate_y_wide << 11);
+  assign alternate_sum[1] = (alternate_y_wide << 9) + (alternate_y_wide << 8) + (alternate_y_wide << 7);
+  assign alternate_sum[2] = (alternate_y_wide << 4) + (alternate_y_wide << 1) + alternate_y_wide;
+  assign alternate_fold_sum = {3'd0, alternate_terms[0][15:0]} + {3'd0, alternate_terms[1][15:0]} + {3'd0, alternate_terms[2][15:0]} - {3'd0, alternate_terms[0][31:16]} - {3'd0, alternate_terms[1][31:16]} - {3'd0, alternate_terms[2][31:16]};
+  assign alternate_wrapped = {2'd0, alternate_folded[15:0]} - {{15{alternate_folded[18]}}, alternate_folded[18:16]};
+  assign alternate_reduced = alternate_wrapped[17] ? 17'(alternate_wrapped + 18'd65537) : alternate_wrapped[16:0];
+
+  always_ff @(posedge clk) begin
+    if (power_take) begin
+      alternate_y <= {1'b0, selected_result[27:13], ~selected_result[12]};
+    end else if (power_busy && power_steps != 5'd0) begin
+      case (power_phase)
+        2'd0: begin
+          for (int part = 0; part < 3; part++) begin
+            alternate_terms[part] <= alternate_sum[part];
+          end
+        end
+        2'd1: begin
+          alternate_folded <= alternate_fold_sum;
+        end
+        default: begin
+          alternate_y <= alternate_reduced;
+        end
+      endcase
+    end
+  end
+
   // Divide Y by Q, one quotient bit a cycle
   assign remainder_shifted = {remainder, remainder_y[16]};
+  assign remainder_alternate_shifted = {remainder_alternate, remainder_alternate_y[16]};
   assign decide = remainder_busy && remainder_steps == 5'd0 && decision_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -230,6 +277,21 @@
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
 
@@ -246,8 +308,16 @@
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
@@ -263,7 +333,7 @@
 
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
