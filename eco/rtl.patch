diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -24,6 +24,8 @@
   input  logic        late_strobe,
   input  logic        sample_error,
   input  logic [3:0]  antenna_saturated,
+  input  logic        access_failed,
+  input  logic [11:0] failed_address,
 
   // control outputs
   output logic        start,
@@ -53,6 +55,7 @@
   localparam logic [5:0] ADDRESS_PATH_ENABLE    = 6'h03;
   localparam logic [5:0] ADDRESS_STATUS         = 6'h04;
   localparam logic [5:0] ADDRESS_ERRORS         = 6'h05;
+  localparam logic [5:0] ADDRESS_ERROR_ADDRESS  = 6'h06;
 
   logic write_control;
   logic write_schedule_last;
@@ -66,8 +69,9 @@
   assign write_antenna_enable = access && access_write && (access_address == ADDRESS_ANTENNA_ENABLE);
   assign write_path_enable    = access && access_write && (access_address == ADDRESS_PATH_ENABLE);
   assign write_errors         = access && access_write && (access_address == ADDRESS_ERRORS);
-  assign address_invalid      = (access_address > ADDRESS_ERRORS)
-                             || (access_write && (access_address == ADDRESS_STATUS));
+  assign address_invalid      = (access_address > ADDRESS_ERROR_ADDRESS)
+                             || (access_write && (access_address == ADDRESS_STATUS))
+                             || (access_write && (access_address == ADDRESS_ERROR_ADDRESS));
 
   // ==========================================================================
   // Schedule control
@@ -156,6 +160,33 @@
   end
 
   // ==========================================================================
+  // First failed access
+  // ==========================================================================
+
+  // Accesses are served one at a time, so a failed access never meets the
+  // write that clears its flag.
+  logic        access_error_seen;
+  logic [12:0] error_address;
+
+  always_ff @(posedge clock) begin
+    if (local_reset) begin
+      access_error_seen <= 1'b0;
+    end else if (access_failed) begin
+      access_error_seen <= 1'b1;
+    end else if (write_errors && access_write_data[6]) begin
+      access_error_seen <= 1'b0;
+    end
+  end
+
+  // The address has no reset, because it reads as zero until the flag is
+  // set, and the failure that sets the flag loads it.
+  always_ff @(posedge clock) begin
+    if (access_failed && !access_error_seen) begin
+      error_address <= {access_write, failed_address};
+    end
+  end
+
+  // ==========================================================================
   // Read data and response
   // ==========================================================================
 
@@ -184,6 +215,10 @@
         read_value[0]   = late_strobe_error;
         read_value[1]   = sample_error_seen;
         read_value[5:2] = saturated_seen;
+        read_value[6]   = access_error_seen;
+      end
+      ADDRESS_ERROR_ADDRESS: begin
+        read_value[12:0] = access_error_seen ? error_address : 13'd0;
       end
       default: begin
         read_value = 32'd0;
diff -ru a/rtl/matelasse.sv b/rtl/matelasse.sv
--- a/rtl/matelasse.sv
+++ b/rtl/matelasse.sv
@@ -114,6 +114,9 @@
   logic        table_grant;
   logic [63:0] table_read_data;
 
+  logic        access_failed;
+  logic [11:0] failed_address;
+
   table_access u_table_access (
     .clock              (clk_core),
     .reset              (core_reset),
@@ -124,6 +127,8 @@
     .done_level         (done_level),
     .response_read_data (response_read_data),
     .response_error     (response_error),
+    .access_failed      (access_failed),
+    .failed_address     (failed_address),
     .access_write       (access_write),
     .access_write_data  (access_write_data),
     .control_access     (control_access),
@@ -179,6 +184,8 @@
     .late_strobe       (late_strobe),
     .sample_error      (sample_error),
     .antenna_saturated (dac_saturated),
+    .access_failed     (access_failed),
+    .failed_address    (failed_address),
     .start             (start),
     .stop              (stop),
     .schedule_last     (schedule_last),
diff -ru a/rtl/table_access.sv b/rtl/table_access.sv
--- a/rtl/table_access.sv
+++ b/rtl/table_access.sv
@@ -15,6 +15,10 @@
   output logic [31:0] response_read_data,
   output logic        response_error,
 
+  // failed access for ERROR_ADDRESS
+  output logic        access_failed,
+  output logic [11:0] failed_address,
+
   // shared access fields
   output logic        access_write,
   output logic [31:0] access_write_data,
@@ -232,9 +236,15 @@
     end
   end
 
+  logic failing;
+
+  assign failing        = address_error || (select_control && control_error);
+  assign access_failed  = (state == RESPOND) && failing;
+  assign failed_address = access_address;
+
   always_ff @(posedge clock) begin
     if (state == RESPOND) begin
-      response_error     <= address_error || (select_control && control_error);
+      response_error     <= failing;
       response_read_data <= ({32{select_control}} & control_read_data)
                          | ({32{select_schedule}} & schedule_read_data)
                          | ({32{select_table_low}} & table_read_data[31:0])
