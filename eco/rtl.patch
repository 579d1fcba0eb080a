diff --git a/rtl/antenna_combiner.sv b/rtl/antenna_combiner.sv
index 282069c..a37adf2 100644
--- a/rtl/antenna_combiner.sv
+++ b/rtl/antenna_combiner.sv
@@ -17,7 +17,8 @@ module antenna_combiner #(
 
   output logic                       dac_valid,
   output logic [47:0]                dac_i,
-  output logic [47:0]                dac_q
+  output logic [47:0]                dac_q,
+  output logic [3:0]                 dac_saturated
 );
 
   // Width of the exact sum of all lanes
@@ -192,13 +193,29 @@ module antenna_combiner #(
     end
   endfunction
 
+  // True where the clamp changes the rounded value.
+  function automatic logic saturates(logic signed [SUM_WIDTH-1:0] total);
+    logic signed [QUOTIENT-1:0] quotient;
+    logic [14:0]                remainder;
+    logic                       round_up;
+    logic signed [QUOTIENT:0]   rounded;
+    quotient  = total[SUM_WIDTH-1:15];
+    remainder = total[14:0];
+    round_up  = remainder[14] & ((remainder[13:0] != 14'd0) | quotient[0]);
+    rounded   = (QUOTIENT+1)'(quotient) + (QUOTIENT+1)'({1'b0, round_up});
+    return (rounded > OUTPUT_HIGH) || (rounded < OUTPUT_LOW);
+  endfunction
+
   logic [11:0] rounded_i;
   logic [11:0] rounded_q;
+  logic        saturated;
   logic [35:0] early_i;
   logic [35:0] early_q;
+  logic [2:0]  early_saturated;
 
   assign rounded_i = round_saturate(total_i);
   assign rounded_q = round_saturate(total_q);
+  assign saturated = saturates(total_i) | saturates(total_q);
 
   // Antennas 0 to 2 wait here for antenna 3.
   always_ff @(posedge gated_clock) begin
@@ -206,6 +223,7 @@ module antenna_combiner #(
       if (valid_delay[15+antenna] & antenna_late[antenna]) begin
         early_i[12*antenna +: 12] <= rounded_i;
         early_q[12*antenna +: 12] <= rounded_q;
+        early_saturated[antenna]  <= saturated;
       end
     end
   end
@@ -229,17 +247,20 @@ module antenna_combiner #(
 
   always_ff @(posedge gated_clock) begin
     if (reset) begin
-      dac_valid  <= 1'b0;
-      dac_i      <= 48'd0;
-      dac_q      <= 48'd0;
-      hold_count <= 4'd0;
+      dac_valid     <= 1'b0;
+      dac_i         <= 48'd0;
+      dac_q         <= 48'd0;
+      dac_saturated <= 4'd0;
+      hold_count    <= 4'd0;
     end else if (valid_delay[LAST_EDGE]) begin
-      dac_valid  <= 1'b1;
-      dac_i      <= {rounded_i, early_i} & field_mask;
-      dac_q      <= {rounded_q, early_q} & field_mask;
-      hold_count <= HOLD_CYCLES;
+      dac_valid     <= 1'b1;
+      dac_i         <= {rounded_i, early_i} & field_mask;
+      dac_q         <= {rounded_q, early_q} & field_mask;
+      dac_saturated <= {saturated, early_saturated} & antenna_late;
+      hold_count    <= HOLD_CYCLES;
     end else begin
-      dac_valid  <= 1'b0;
+      dac_valid     <= 1'b0;
+      dac_saturated <= 4'd0;
       if (hold_count == 4'd1) begin
         dac_i <= 48'd0;
         dac_q <= 48'd0;
@@ -250,6 +271,9 @@ module antenna_combiner #(
     end
   end
 
+  // Saturation flags pulse with dac_valid alone
+  saturation_pulse : assert property (@(posedge clock) disable iff (reset) dac_saturated != 4'd0 |-> dac_valid);
+
   // Outputs hold between pulses or read zero
   output_hold : assert property (@(posedge clock) disable iff (reset) !dac_valid |-> ($stable(dac_i) && $stable(dac_q)) || (dac_i == 48'd0 && dac_q == 48'd0));
 
diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index b260bc8..41f68a0 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -23,6 +23,7 @@ module control_registers (
   input  logic [7:0]  schedule_pointer,
   input  logic        late_strobe,
   input  logic        sample_error,
+  input  logic [3:0]  antenna_saturated,
 
   // control outputs
   output logic        start,
@@ -139,6 +140,21 @@ module control_registers (
     end
   end
 
+  // One flag per antenna output that the clamp changed
+  logic [3:0] saturated_seen;
+
+  always_ff @(posedge clock) begin
+    for (int antenna = 0; antenna < 4; antenna++) begin
+      if (local_reset) begin
+        saturated_seen[antenna] <= 1'b0;
+      end else if (antenna_saturated[antenna]) begin
+        saturated_seen[antenna] <= 1'b1;
+      end else if (write_errors && access_write_data[2+antenna]) begin
+        saturated_seen[antenna] <= 1'b0;
+      end
+    end
+  end
+
   // ==========================================================================
   // Read data and response
   // ==========================================================================
@@ -165,8 +181,9 @@ module control_registers (
         read_value[15:8] = schedule_pointer;
       end
       ADDRESS_ERRORS: begin
-        read_value[0] = late_strobe_error;
-        read_value[1] = sample_error_seen;
+        read_value[0]   = late_strobe_error;
+        read_value[1]   = sample_error_seen;
+        read_value[5:2] = saturated_seen;
       end
       default: begin
         read_value = 32'd0;
diff --git a/rtl/matelasse.sv b/rtl/matelasse.sv
index c63d1cf..85cddbb 100644
--- a/rtl/matelasse.sv
+++ b/rtl/matelasse.sv
@@ -159,6 +159,7 @@ module matelasse #(
   logic [7:0] schedule_last;
   logic [3:0] antenna_enable;
   logic [7:0] path_enable;
+  logic [3:0] dac_saturated;
 
   control_registers u_control_registers (
     .clock             (clk_core),
@@ -177,6 +178,7 @@ module matelasse #(
     .schedule_pointer  (schedule_pointer),
     .late_strobe       (late_strobe),
     .sample_error      (sample_error),
+    .antenna_saturated (dac_saturated),
     .start             (start),
     .stop              (stop),
     .schedule_last     (schedule_last),
@@ -393,7 +395,8 @@ module matelasse #(
     .lane_sum_q            (lane_sum_q),
     .dac_valid             (dac_valid),
     .dac_i                 (dac_i),
-    .dac_q                 (dac_q)
+    .dac_q                 (dac_q),
+    .dac_saturated         (dac_saturated)
   );
 
   // A disabled antenna reads zero at the pulse of each sample, 19 edges
