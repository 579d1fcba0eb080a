diff -u a/model/matelasse_model.sv b/model/matelasse_model.sv
--- a/model/matelasse_model.sv
+++ b/model/matelasse_model.sv
@@ -283,4 +283,53 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // Failed register accesses
+  // ==========================================================================
+
+  localparam logic [11:0] ADDRESS_STATUS        = 12'h004;
+  localparam logic [11:0] ADDRESS_ERRORS        = 12'h005;
+  localparam logic [11:0] ADDRESS_ERROR_ADDRESS = 12'h006;
+  localparam int          ACCESS_ERROR_BIT      = 6;
+
+  // An access that the core serves and ends with reg_error
+  function automatic bit access_fails(bit write, logic [11:0] address);
+    if (address[11:8] == 4'h4 || address[11:8] == 4'h8)
+      return 1'b0;
+    if (address > ADDRESS_ERROR_ADDRESS)
+      return 1'b1;
+    return write && (address == ADDRESS_STATUS || address == ADDRESS_ERROR_ADDRESS);
+  endfunction
+
+  // ACCESS_ERROR of ERRORS and the first failed access behind it
+  class access_error_model;
+    bit          flag;
+    logic [12:0] first;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      flag  = 1'b0;
+      first = '0;
+    endfunction
+
+    // One access as the core ends it. Transfers are served one at a time,
+    // so a failure and a clearing write never meet.
+    function void serve(bit write, logic [11:0] address, logic [31:0] data);
+      if (access_fails(write, address)) begin
+        if (!flag)
+          first = {write, address};
+        flag = 1'b1;
+      end else if (write && address == ADDRESS_ERRORS && data[ACCESS_ERROR_BIT]) begin
+        flag = 1'b0;
+      end
+    endfunction
+
+    function logic [31:0] error_address();
+      return flag ? {19'd0, first} : 32'd0;
+    endfunction
+  endclass
+
 endpackage
diff -u a/tb/matelasse_tb.sv b/tb/matelasse_tb.sv
--- a/tb/matelasse_tb.sv
+++ b/tb/matelasse_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [11:0] ADDR_PATH_ENABLE    = 12'h003;
   localparam logic [11:0] ADDR_STATUS         = 12'h004;
   localparam logic [11:0] ADDR_ERRORS         = 12'h005;
+  localparam logic [11:0] ADDR_ERROR_ADDRESS  = 12'h006;
   localparam logic [11:0] ADDR_SCHEDULE       = 12'h400;
   localparam logic [11:0] ADDR_PATH_TABLE     = 12'h800;
 
@@ -182,6 +183,7 @@
   longint      saturation_edge [NUM_ANTENNAS][$];
   int          saturation_kind [NUM_ANTENNAS][$];
   int          saturated_outputs = 0;
+  access_error_model access_errors;
 
   // sequencer and engine
   bit          running;
@@ -235,6 +237,7 @@
   longint      last_pulse_edge;
   output_t     last_pulse_value;
   int          swap_cycles_max;
+  int          swap_cycles_seen [$];
   longint      last_strobe_edge;
   bit          measure_swap;
   bit          measure_window;
@@ -271,6 +274,7 @@
       schedule_table[i] = '0;
     staged_low         = '0;
     samples            = new();
+    access_errors      = new();
     pending_fill       = new();
     step_fill          = new();
     swap_delay         = -1;
@@ -340,6 +344,7 @@
     status_change_edge  = 0;
     staged_low          = '0;
     samples.reset();
+    access_errors.reset();
     expected.delete();
     taken_edges.delete();
     for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
@@ -614,9 +619,11 @@
     last_taken_edge = e;
     if (step_first_sample < 0) begin
       step_first_sample = e;
-      if (measure_swap && last_strobe_edge >= 0 && step_start_edge > last_strobe_edge
-          && e - last_strobe_edge > swap_cycles_max)
-        swap_cycles_max = int'(e - last_strobe_edge);
+      if (measure_swap && last_strobe_edge >= 0 && step_start_edge > last_strobe_edge) begin
+        swap_cycles_seen.push_back(int'(e - last_strobe_edge));
+        if (e - last_strobe_edge > swap_cycles_max)
+          swap_cycles_max = int'(e - last_strobe_edge);
+      end
     end
     item             = new();
     item.fill        = step_fill;
@@ -919,6 +926,7 @@
   longint      host_raise_edge      = 0;
   longint      host_raise_ps        = 0;
   longint      host_sync_edge       = 0;
+  longint      host_transfers       = 0;
   bit          host_sync_exact      = 1'b0;
 
   initial begin
@@ -969,10 +977,36 @@
                        host_request_address, host_response_data));
       if (host_request_apply && host_request_write && !host_response_error)
         apply_write(host_request_address, host_request_data);
+      if (core_served(host_raise_ps)) begin
+        if (host_response_error !== access_fails(host_request_write, host_request_address))
+          fail($sformatf("register %s 0x%03h: reg_error %0d, expected %0d from the register map",
+                         host_request_write ? "write" : "read", host_request_address,
+                         host_response_error, !host_response_error));
+        access_errors.serve(host_request_write, host_request_address, host_request_data);
+      end
+      host_transfers++;
       host_request = 1'b0;
     end
   end
 
+  // Pin edges of the core reset
+  longint core_reset_fall_ps = -1;
+  longint core_reset_rise_ps = -1;
+
+  always @(negedge rst_core_n)
+    core_reset_fall_ps = time_ps();
+
+  always @(posedge rst_core_n)
+    core_reset_rise_ps = time_ps();
+
+  // A transfer raised at least six register cycles after the core reset pin
+  // rose, with no fall since, is served by the core. Closer to the reset the
+  // register side may still see the core in reset and refuse it.
+  function automatic bit core_served(longint raise_ps);
+    return rst_core_n === 1'b1 && core_reset_fall_ps < raise_ps
+           && core_reset_rise_ps + longint'(6.0 * REG_PERIOD_NS * 1000.0) <= raise_ps;
+  endfunction
+
   // First clk_core edge after the clk_reg edge that sampled reg_req, which
   // is the edge at which the first synchronizer stage sees the request level
   function automatic void find_sync_edge();
@@ -1087,10 +1121,27 @@
   // The SATURATED bits may show any value that they held during the read
   task automatic read_errors(output logic [31:0] data, input string what = "ERRORS");
     read_register(ADDR_ERRORS, data);
-    expect_equal({data[31:6], data[1:0]}, {26'd0, sample_error, late_strobe_error}, what);
+    expect_equal({data[31:6], data[1:0]}, {25'd0, access_errors.flag, sample_error, late_strobe_error}, what);
     check_saturated(data[5:2], host_raise_edge + 1, host_ack_edge, what);
   endtask
 
+  task automatic check_error_address(string what = "ERROR_ADDRESS");
+    logic [31:0] data;
+    read_register(ADDR_ERROR_ADDRESS, data);
+    expect_equal(data, access_errors.error_address(), what);
+  endtask
+
+  // ACCESS_ERROR and ERROR_ADDRESS against the model and against the
+  // outcome that the caller states
+  task automatic expect_access_error(bit flag, logic [12:0] first, string what);
+    logic [31:0] data;
+    read_errors(data, {what, ": ERRORS"});
+    expect_equal(data[ACCESS_ERROR_BIT], flag, {what, ": ACCESS_ERROR"});
+    check_error_address({what, ": ERROR_ADDRESS"});
+    expect_equal(access_errors.error_address(), flag ? {19'd0, first} : 32'd0,
+                 {what, ": ERROR_ADDRESS of the model"});
+  endtask
+
   task automatic check_errors(bit clear = 1'b1, string what = "ERRORS");
     logic [31:0] data;
     read_errors(data, what);
@@ -2471,6 +2522,346 @@
     end
   endtask
 
+  // ==========================================================================
+  // Failed accesses, ACCESS_ERROR and ERROR_ADDRESS
+  // ==========================================================================
+
+  logic [11:0] failing_addresses [9] = '{12'h007, 12'h03F, 12'h020, 12'h040, 12'h100, 12'h3FF,
+                                         12'h900, 12'hC00, 12'hFFF};
+
+  task automatic failed_access(bit write, logic [11:0] address);
+    logic [31:0] data;
+    if (write)
+      write_register(address, $urandom, 1'b1);
+    else
+      read_register(address, data, 1'b1);
+  endtask
+
+  task automatic clear_access_error();
+    write_register(ADDR_ERRORS, 32'(1 << ACCESS_ERROR_BIT));
+  endtask
+
+  // Each kind of failed access alone, the first of several kept, and the
+  // writes to ERRORS that clear the flag or leave it
+  task automatic access_error_capture();
+    bit          write;
+    logic [11:0] address;
+
+    // every kind, captured with the flag clear
+    expect_access_error(1'b0, '0, "reset value");
+    for (int k = 0; k < 20; k++) begin
+      write   = (k < 18) ? k[0] : 1'b1;
+      address = (k < 18) ? failing_addresses[k >> 1] : (k == 18) ? ADDR_STATUS : ADDR_ERROR_ADDRESS;
+      failed_access(write, address);
+      expect_access_error(1'b1, {write, address}, $sformatf("%s 0x%03h", write ? "write" : "read", address));
+      clear_access_error();
+      expect_access_error(1'b0, '0, $sformatf("cleared after 0x%03h", address));
+    end
+
+    // the first failure kept over later ones
+    failed_access(1'b0, 12'h100);
+    failed_access(1'b1, 12'h007);
+    failed_access(1'b1, ADDR_ERROR_ADDRESS);
+    failed_access(1'b1, ADDR_STATUS);
+    expect_access_error(1'b1, {1'b0, 12'h100}, "first of four failures, a read");
+    clear_access_error();
+    failed_access(1'b1, 12'hC00);
+    failed_access(1'b0, 12'h03F);
+    expect_access_error(1'b1, {1'b1, 12'hC00}, "first of two failures, a write");
+
+    // writes with bit 6 clear leave the flag
+    write_register(ADDR_ERRORS, 32'h0);
+    expect_access_error(1'b1, {1'b1, 12'hC00}, "after ERRORS written with zero");
+    write_register(ADDR_ERRORS, 32'hFFFF_FFBF);
+    expect_access_error(1'b1, {1'b1, 12'hC00}, "after ERRORS written with every bit but 6");
+
+    // zero after the clear until the next failure
+    write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
+    expect_access_error(1'b0, '0, "after ERRORS written with every bit");
+    check_register(ADDR_SCHEDULE_LAST, schedule_last, "SCHEDULE_LAST with the flag clear");
+    write_register(ADDR_SCHEDULE | 12'd9, $urandom);
+    expect_access_error(1'b0, '0, "after accesses that end without error");
+
+    // a write to ERROR_ADDRESS is itself captured, but only with the flag clear
+    failed_access(1'b1, ADDR_ERROR_ADDRESS);
+    expect_access_error(1'b1, {1'b1, ADDR_ERROR_ADDRESS}, "write to ERROR_ADDRESS with the flag clear");
+    clear_access_error();
+    failed_access(1'b0, 12'h900);
+    failed_access(1'b1, ADDR_ERROR_ADDRESS);
+    expect_access_error(1'b1, {1'b0, 12'h900}, "write to ERROR_ADDRESS with the flag set");
+    clear_access_error();
+    expect_access_error(1'b0, '0, "cleared at the end");
+  endtask
+
+  // Wait until a transfer requested now is first seen by the core in the
+  // given sample slot. Transfers placed back to back meet only some of the
+  // slots, because 32 register cycles are 360 core cycles.
+  task automatic wait_reg_slot(int slot);
+    longint period_ps;
+    longint sample_ps;
+    longint first_edge;
+    for (int k = 0; k < 2 * SAMPLE_PERIOD; k++) begin
+      @(negedge clk_reg);
+      period_ps  = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
+      sample_ps  = time_ps() + longint'(REG_PERIOD_NS * 1500.0);
+      first_edge = edge_count + (sample_ps - core_edge_ps[edge_count % EDGE_RECORD]) / period_ps + 1;
+      if ((first_edge - slot_origin) % SAMPLE_PERIOD == slot)
+        return;
+    end
+  endtask
+
+  // Steps from idle to idle, with the figures that the bench prints for them
+  int step_figures [2][$];
+
+  task automatic steps_with_figures(int run, bit traffic);
+    int          saved_latency_max;
+    int          saved_latency_min;
+    longint      first_output;
+    bit          steps_done;
+    longint      first_transfer;
+    int          failures;
+    bit          slots_met [SAMPLE_PERIOD];
+    string       swaps;
+    logic [31:0] data;
+
+    saved_latency_max = latency_max;
+    saved_latency_min = latency_min;
+    latency_max       = 0;
+    latency_min       = 1 << 30;
+    first_output      = output_count;
+    window_first_edge = -1;
+    window_last_edge  = -1;
+    window_outputs    = 0;
+    window_taps       = 0;
+    window_full_taps  = 0;
+    window_taps_max   = 0;
+    swap_cycles_seen.delete();
+    measure_swap      = 1'b1;
+    measure_window    = 1'b1;
+    steps_done        = 1'b0;
+    first_transfer    = host_transfers;
+    failures          = 0;
+    foreach (slots_met[slot])
+      slots_met[slot] = 1'b0;
+    fork
+      begin
+        sustained_steps(4);
+        wait_step_end();
+        drain();
+        steps_done = 1'b1;
+      end
+
+      // failed accesses placed in each sample slot in turn, with reads and
+      // clears between them
+      while (traffic && !steps_done) begin
+        wait_reg_slot(failures % SAMPLE_PERIOD);
+        case ((failures / SAMPLE_PERIOD) % 3)
+          0: failed_access(1'b0, failing_addresses[failures % 9]);
+          1: failed_access(1'b1, ADDR_ERROR_ADDRESS);
+          default: failed_access(1'b1, failures[0] ? ADDR_STATUS : failing_addresses[failures % 9]);
+        endcase
+        if (step_active && !first_pending && host_sync_edge > slot_origin)
+          slots_met[(host_sync_edge - slot_origin) % SAMPLE_PERIOD] = 1'b1;
+        failures++;
+        case (failures % 4)
+          0: check_error_address("ERROR_ADDRESS during steps");
+          1: read_errors(data, "ERRORS during steps");
+          2: clear_access_error();
+          default: ;
+        endcase
+      end
+    join
+    measure_swap   = 1'b0;
+    measure_window = 1'b0;
+
+    step_figures[run].delete();
+    step_figures[run].push_back(int'(output_count - first_output));
+    step_figures[run].push_back(latency_min);
+    step_figures[run].push_back(latency_max);
+    step_figures[run].push_back(int'((window_last_edge - window_first_edge) * 1000 / (window_outputs - 1)));
+    step_figures[run].push_back(window_taps_max);
+    foreach (swap_cycles_seen[k])
+      step_figures[run].push_back(swap_cycles_seen[k]);
+    swaps = "";
+    foreach (swap_cycles_seen[k])
+      swaps = {swaps, $sformatf(" %0d", swap_cycles_seen[k])};
+    $display("bench: steps with %0d register transfers: %0d outputs, latency %0d to %0d, %0.3f cycles a sample, %0d taps, swaps of%s cycles",
+             host_transfers - first_transfer, step_figures[run][0], latency_min, latency_max, real'(step_figures[run][3]) / 1000.0,
+             window_taps_max, swaps);
+    if (traffic)
+      foreach (slots_met[slot])
+        if (!slots_met[slot])
+          fail($sformatf("bench: none of %0d failed accesses during the steps met sample slot %0d", failures, slot));
+    if (latency_max < saved_latency_max)
+      latency_max = saved_latency_max;
+    if (latency_min > saved_latency_min)
+      latency_min = saved_latency_min;
+  endtask
+
+  // Failed accesses and reads of ERROR_ADDRESS during a running schedule
+  // move no output, latency or swap against the same steps without them
+  task automatic access_errors_in_steps();
+    write_register(ADDR_SCHEDULE,         schedule_word(30, 0, 140));
+    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(31, 0, 140));
+    write_register(ADDR_SCHEDULE_LAST, 32'd1);
+    write_register(ADDR_CONTROL, 32'h1);
+
+    // A first step aligns the slot count to the source, as for the later sets.
+    start_source();
+    sustained_steps(1);
+    wait_step_end();
+    drain();
+    steps_with_figures(0, 1'b0);
+    steps_with_figures(1, 1'b1);
+    stop_source();
+    write_register(ADDR_CONTROL, 32'h2);
+    if (step_figures[0].size() != step_figures[1].size() || step_figures[0].size() < 8)
+      fail($sformatf("steps with register traffic: %0d figures, %0d without", step_figures[1].size(), step_figures[0].size()));
+    else
+      foreach (step_figures[0][k])
+        if (step_figures[1][k] != step_figures[0][k])
+          fail($sformatf("steps with register traffic: figure %0d is %0d, %0d without", k, step_figures[1][k], step_figures[0][k]));
+    clear_access_error();
+    expect_access_error(1'b0, '0, "after the steps");
+  endtask
+
+  // The STATUS pointer through one wrap of 34 entries, so that bit 13 of
+  // STATUS is read set
+  task automatic status_pointer_wrap();
+    for (int entry = 0; entry < 34; entry++)
+      write_register(ADDR_SCHEDULE | 12'(entry), schedule_word(40 + entry, (entry % 2) * 2, 1));
+    write_register(ADDR_SCHEDULE_LAST, 32'd33);
+    write_register(ADDR_CONTROL, 32'h1);
+    start_source();
+    for (int swap = 1; swap <= 34; swap++) begin
+      wait_ready();
+      strobe_at_slot(swap % SAMPLE_PERIOD);
+      core_cycles(30);
+      check_status();
+    end
+    expect_equal(pointer, 0, "bench: pointer after the wrap");
+    write_register(ADDR_CONTROL, 32'h2);
+    wait_step_end();
+    stop_source();
+    drain();
+    write_register(ADDR_SCHEDULE_LAST, 32'd0);
+  endtask
+
+  // A set flag cleared by the core reset, failed accesses refused in the
+  // reset, accesses in the first cycles after it and failed accesses that
+  // a core reset meets
+  task automatic access_errors_at_core_reset();
+    logic [31:0] data;
+    logic [31:0] errors_data;
+    logic [31:0] address_data;
+    logic [11:0] address;
+    bit          error;
+    bit          acked;
+    bit          served;
+    realtime     reset_time;
+    realtime     ack_time;
+    realtime     fall_time;
+    longint      rise_ps;
+    longint      raise_ps;
+    int          count;
+    int          captured;
+    real         length_ns;
+
+    // the core reset clears a set flag
+    failed_access(1'b1, 12'h0A5);
+    expect_access_error(1'b1, {1'b1, 12'h0A5}, "before the core reset");
+    @(negedge clk_reg);
+    #(real'($urandom % 9000) / 1000.0);
+    rst_core_n = 1'b0;
+    #(RESET_LENGTH_NS);
+    rst_core_n = 1'b1;
+    core_cycles(RESET_RELEASE + 8);
+    repeat (6) @(negedge clk_reg);
+    expect_access_error(1'b0, '0, "after the core reset");
+
+    // failed accesses refused while the register side sees the core in reset
+    length_ns = 400.0;
+    @(negedge clk_reg);
+    #(real'($urandom % 9000) / 1000.0);
+    fall_time  = $realtime;
+    rst_core_n = 1'b0;
+    fork
+      begin
+        #(length_ns);
+        rst_core_n = 1'b1;
+      end
+      begin
+        repeat (7) @(negedge clk_reg);
+        count = 0;
+        while ($realtime + REG_PERIOD_NS + 2.0 < fall_time + length_ns) begin
+          case (count % 4)
+            0: reg_access(1'b0, 12'h100, 32'd0, data, error);
+            1: reg_access(1'b1, ADDR_ERROR_ADDRESS, $urandom, data, error);
+            2: reg_access(1'b1, ADDR_STATUS, $urandom, data, error);
+            default: reg_access(1'b1, 12'h03F, $urandom, data, error);
+          endcase
+          if (!error)
+            fail($sformatf("failed access %0d made %0.1f ns into the core reset ended without reg_error",
+                           count, $realtime - fall_time));
+          count++;
+        end
+        if (count < 4)
+          fail($sformatf("bench: only %0d failed accesses inside the core reset", count));
+      end
+    join
+    core_cycles(RESET_RELEASE + 8);
+    repeat (6) @(negedge clk_reg);
+    expect_access_error(1'b0, '0, "after failed accesses refused in the core reset");
+
+    // a failed access in the first cycles after the reset is refused or
+    // served, and ERROR_ADDRESS agrees with the flag either way
+    captured = 0;
+    for (int k = 0; k < 8; k++) begin
+      @(negedge clk_reg);
+      #(real'($urandom % 9000) / 1000.0);
+      rst_core_n = 1'b0;
+      #(RESET_LENGTH_NS);
+      rst_core_n = 1'b1;
+      rise_ps    = time_ps();
+      repeat (k) @(negedge clk_reg);
+      address = 12'h040 + 12'(k);
+      reg_access(1'b0, address, 32'd0, data, error);
+      raise_ps = host_raise_ps;
+      if (!error)
+        fail($sformatf("read of 0x%03h %0.1f ns after the core reset ended without reg_error",
+                       address, real'(raise_ps - rise_ps) / 1000.0));
+      core_cycles(RESET_RELEASE + 8);
+      repeat (6) @(negedge clk_reg);
+      reg_access(1'b0, ADDR_ERRORS, 32'd0, errors_data, error);
+      reg_access(1'b0, ADDR_ERROR_ADDRESS, 32'd0, address_data, error);
+      served = errors_data[ACCESS_ERROR_BIT];
+      captured += served;
+      expect_equal(errors_data, 32'(served) << ACCESS_ERROR_BIT,
+                   $sformatf("ERRORS after a failed access %0d cycles after the core reset", k));
+      expect_equal(address_data, served ? 32'(address) : 32'd0,
+                   $sformatf("ERROR_ADDRESS after a failed access %0d cycles after the core reset", k));
+      if (!served && raise_ps >= rise_ps + longint'(5.0 * REG_PERIOD_NS * 1000.0))
+        fail($sformatf("failed access made %0.1f ns after the core reset was not captured",
+                       real'(raise_ps - rise_ps) / 1000.0));
+      access_errors.flag  = served;
+      access_errors.first = {1'b0, address};
+      clear_access_error();
+    end
+    $display("bench: failed accesses in the first cycles after a core reset: %0d of 8 captured", captured);
+
+    // a failed access met by a core reset in each cycle of its transfer
+    for (int step = 0; step <= (transfer_cycles + 2) * 10; step += 4) begin
+      address = (step % 8 == 0) ? ADDR_ERROR_ADDRESS : failing_addresses[(step / 8) % 9];
+      transfer_with_core_reset(step % 8 == 0 || step % 3 == 0, address, $urandom,
+                               real'(step) + real'($urandom % 4000) / 1000.0, acked, error, data,
+                               reset_time, ack_time);
+      if (acked && !error)
+        fail($sformatf("failed access to 0x%03h met by a core reset %0d ns after reg_req ended without reg_error",
+                       address, step));
+      expect_access_error(1'b0, '0, $sformatf("after a failed access met by a core reset %0d ns after reg_req", step));
+    end
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [63:0] old_word;
@@ -2480,7 +2871,7 @@
     logic [31:0] new_entry;
     int          race_entry;
     int          written [8];
-    int          unmapped [12] = '{12'h006, 12'h007, 12'h03F, 12'h040, 12'h100, 12'h3FF,
+    int          unmapped [12] = '{12'h008, 12'h007, 12'h03F, 12'h040, 12'h100, 12'h3FF,
                                    12'h500, 12'h7FF, 12'h900, 12'hA00, 12'hC00, 12'hFFF};
 
     // reset values
@@ -2489,7 +2880,9 @@
     check_register(ADDR_ANTENNA_ENABLE, 32'hF,  "ANTENNA_ENABLE reset");
     check_register(ADDR_PATH_ENABLE,    32'hFF, "PATH_ENABLE reset");
     check_register(ADDR_ERRORS,         32'h0,  "ERRORS reset");
+    check_register(ADDR_ERROR_ADDRESS,  32'h0,  "ERROR_ADDRESS reset");
     check_status();
+    access_error_capture();
 
     // field widths
     write_register(ADDR_SCHEDULE_LAST,  32'hFFFF_FFFF);
@@ -2513,6 +2906,8 @@
     end
     check_register(ADDR_SCHEDULE_LAST,  32'h3C, "SCHEDULE_LAST after errors");
     check_register(ADDR_PATH_ENABLE,    32'h81, "PATH_ENABLE after errors");
+    expect_access_error(1'b1, {1'b1, ADDR_STATUS}, "first of 25 failures");
+    clear_access_error();
     write_register(ADDR_ANTENNA_ENABLE, 32'hF);
     write_register(ADDR_PATH_ENABLE,    32'hFF);
     write_register(ADDR_SCHEDULE_LAST,  32'h0);
@@ -2617,12 +3012,32 @@
     core_cycles(40);
     expect_equal({sample_error, late_strobe_error}, 2'b11, "bench: predicted errors");
     check_errors(1'b0, "ERRORS both set");
+
+    // ACCESS_ERROR cleared and set beside the other bits
+    failed_access(1'b0, 12'h900);
+    expect_access_error(1'b1, {1'b0, 12'h900}, "with LATE_STROBE and SAMPLE_ERROR set");
+    clear_access_error();
+    check_errors(1'b0, "ERRORS after clearing ACCESS_ERROR alone");
+    expect_equal({sample_error, late_strobe_error}, 2'b11, "bench: errors kept by the ACCESS_ERROR clear");
+    failed_access(1'b1, ADDR_ERROR_ADDRESS);
+    expect_access_error(1'b1, {1'b1, ADDR_ERROR_ADDRESS}, "with LATE_STROBE and SAMPLE_ERROR set again");
+
     write_register(ADDR_ERRORS, 32'h1);
     check_errors(1'b0, "ERRORS after clearing LATE_STROBE");
     write_register(ADDR_ERRORS, 32'h2);
     check_errors(1'b0, "ERRORS after clearing SAMPLE_ERROR");
+    write_register(ADDR_ERRORS, 32'h3C);
+    expect_access_error(1'b1, {1'b1, ADDR_ERROR_ADDRESS}, "after clearing bits 0 to 5");
+    clear_access_error();
     errors_clear_race();
     check_status();
+
+    access_errors_in_steps();
+    status_pointer_wrap();
+    access_errors_at_core_reset();
+    check_status();
+    $display("FIGURE latency_cycles %0d", latency_max);
+    $display("FIGURE swap_cycles %0d", swap_cycles_max);
   endtask
 
   // ==========================================================================
@@ -2849,6 +3264,7 @@
     check_register(ADDR_ANTENNA_ENABLE, 32'hF,  "ANTENNA_ENABLE after core reset");
     check_register(ADDR_PATH_ENABLE,    32'hFF, "PATH_ENABLE after core reset");
     check_register(ADDR_ERRORS,         32'h0,  "ERRORS after core reset");
+    check_register(ADDR_ERROR_ADDRESS,  32'h0,  "ERROR_ADDRESS after core reset");
     check_status();
     for (int k = 0; k < 4; k++)
       check_register(ADDR_PATH_TABLE | 12'(k << 3) | 12'd1, path_table[k << 2][63:32], "path table kept");
