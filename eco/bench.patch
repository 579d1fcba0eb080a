diff --git a/design.json b/design.json
index 9fa712a..d492bfa 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=swaps",
       "+test=arith",
       "+test=registers",
-      "+test=samples"
+      "+test=samples",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/matelasse_model.sv b/model/matelasse_model.sv
index 28fbfa2..a604819 100644
--- a/model/matelasse_model.sv
+++ b/model/matelasse_model.sv
@@ -28,6 +28,7 @@ package matelasse_model_pkg;
   typedef struct {
     logic [47:0] dac_i;
     logic [47:0] dac_q;
+    logic [3:0]  saturated;
   } output_t;
 
   // ==========================================================================
@@ -115,7 +116,8 @@ package matelasse_model_pkg;
   // Rounding and output
   // ==========================================================================
 
-  function automatic int round_output(longint sum);
+  // Rounded quotient before the saturation
+  function automatic longint round_sum(longint sum);
     /*verilator no_inline_task*/
     longint quotient;
     longint remainder;
@@ -123,6 +125,20 @@ package matelasse_model_pkg;
     remainder = sum & 64'h7FFF;
     if (remainder > 64'h4000 || (remainder == 64'h4000 && quotient[0]))
       quotient = quotient + 1;
+    return quotient;
+  endfunction
+
+  function automatic bit output_saturates(longint sum);
+    /*verilator no_inline_task*/
+    longint quotient;
+    quotient = round_sum(sum);
+    return quotient > 2047 || quotient < -2048;
+  endfunction
+
+  function automatic int round_output(longint sum);
+    /*verilator no_inline_task*/
+    longint quotient;
+    quotient = round_sum(sum);
     if (quotient > 2047)
       quotient = 2047;
     if (quotient < -2048)
@@ -240,8 +256,9 @@ package matelasse_model_pkg;
       int      delayed_i;
       int      delayed_q;
 
-      result.dac_i = '0;
-      result.dac_q = '0;
+      result.dac_i     = '0;
+      result.dac_q     = '0;
+      result.saturated = '0;
       for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
         sum_i = 0;
         sum_q = 0;
@@ -257,6 +274,10 @@ package matelasse_model_pkg;
         end
         result.dac_i[12*antenna +: 12] = 12'(round_output(sum_i));
         result.dac_q[12*antenna +: 12] = 12'(round_output(sum_q));
+
+        // saturation of an enabled antenna
+        if (antenna_enable[antenna] && (output_saturates(sum_i) || output_saturates(sum_q)))
+          result.saturated[antenna] = 1'b1;
       end
       return result;
     endfunction
diff --git a/tb/matelasse_tb.sv b/tb/matelasse_tb.sv
index f2d3f57..3333c11 100644
--- a/tb/matelasse_tb.sv
+++ b/tb/matelasse_tb.sv
@@ -22,6 +22,8 @@ module matelasse_tb;
   localparam real   RESET_LENGTH_NS  = 40.0;
   localparam real   REG_PERIOD_NS    = 10.0;
   localparam int    REG_TIMEOUT      = 128;
+  localparam int    WRITE_EDGES      = 4;
+  localparam int    EDGE_RECORD      = 1024;
 
   localparam logic [11:0] ADDR_CONTROL        = 12'h000;
   localparam logic [11:0] ADDR_SCHEDULE_LAST  = 12'h001;
@@ -177,6 +179,9 @@ module matelasse_tb;
   logic [7:0]  path_enable;
   bit          late_strobe_error;
   bit          sample_error;
+  longint      saturation_edge [NUM_ANTENNAS][$];
+  int          saturation_kind [NUM_ANTENNAS][$];
+  int          saturated_outputs = 0;
 
   // sequencer and engine
   bit          running;
@@ -245,6 +250,10 @@ module matelasse_tb;
   int          source_queue_q [$];
   int          source_skip;
   int          source_off_slot;
+  bit          source_zero;
+  longint      source_emit_edge;
+  int          planned_i [longint];
+  int          planned_q [longint];
 
   // own sample generator of the power windows
   bit          source_private;
@@ -292,6 +301,8 @@ module matelasse_tb;
     source_counter     = 0;
     source_skip        = 0;
     source_off_slot    = 0;
+    source_zero        = 1'b0;
+    source_emit_edge   = -1;
     source_private     = 1'b0;
     source_state       = 32'd1;
     source_checksum    = 32'd0;
@@ -327,6 +338,104 @@ module matelasse_tb;
     samples.reset();
     expected.delete();
     taken_edges.delete();
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
+      saturation_edge[antenna].delete();
+      saturation_kind[antenna].delete();
+    end
+  endfunction
+
+  // ==========================================================================
+  // SATURATED bits of ERRORS
+  // ==========================================================================
+
+  // Each bit keeps its events in edge order. Within one edge a clear comes
+  // before a set, because a saturation at the edge at which a clearing write
+  // takes effect leaves the bit set.
+  localparam int EVENT_SET         = 0;
+  localparam int EVENT_MAYBE_SET   = 1;
+  localparam int EVENT_CLEAR       = 2;
+  localparam int EVENT_MAYBE_CLEAR = 3;
+
+  function automatic void add_saturation_event(int antenna, longint at_edge, int kind);
+    int position;
+    position = saturation_edge[antenna].size();
+    while (position > 0 && (saturation_edge[antenna][position - 1] > at_edge
+                            || (kind >= EVENT_CLEAR && saturation_edge[antenna][position - 1] == at_edge
+                                && saturation_kind[antenna][position - 1] < EVENT_CLEAR)))
+      position--;
+    saturation_edge[antenna].insert(position, at_edge);
+    saturation_kind[antenna].insert(position, kind);
+  endfunction
+
+  // Saturations of one output, set at the edge that sees dac_valid
+  function automatic void note_saturation(longint at_edge, logic [3:0] certain, logic [3:0] possible);
+    if (possible != 0)
+      saturated_outputs++;
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
+      if (certain[antenna])
+        add_saturation_event(antenna, at_edge, EVENT_SET);
+      else if (possible[antenna])
+        add_saturation_event(antenna, at_edge, EVENT_MAYBE_SET);
+  endfunction
+
+  // A clearing write, at the edge given by the write's first synchronizer
+  // edge, or at either of two edges when that edge met a clk_reg edge
+  function automatic void note_saturation_clear(logic [3:0] mask, longint sync_edge, bit exact);
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
+      if (mask[antenna]) begin
+        if (exact) begin
+          add_saturation_event(antenna, sync_edge + WRITE_EDGES, EVENT_CLEAR);
+        end else begin
+          add_saturation_event(antenna, sync_edge + WRITE_EDGES - 1, EVENT_MAYBE_CLEAR);
+          add_saturation_event(antenna, sync_edge + WRITE_EDGES, EVENT_MAYBE_CLEAR);
+        end
+      end
+  endfunction
+
+  // Values that one bit can read over the edges of a transfer: bit 0 of the
+  // result allows 0, bit 1 allows 1
+  function automatic logic [1:0] saturation_reads(int antenna, longint from_edge, longint to_edge);
+    int         state;
+    int         k;
+    longint     at_edge;
+    logic [1:0] result;
+
+    state = 0;
+    k     = 0;
+    while (k < saturation_edge[antenna].size() && saturation_edge[antenna][k] < from_edge) begin
+      state = next_saturation_state(state, saturation_kind[antenna][k]);
+      k++;
+    end
+    result = (state == 0) ? 2'b01 : (state == 1) ? 2'b10 : 2'b11;
+    while (k < saturation_edge[antenna].size() && saturation_edge[antenna][k] <= to_edge) begin
+      at_edge = saturation_edge[antenna][k];
+      while (k < saturation_edge[antenna].size() && saturation_edge[antenna][k] == at_edge) begin
+        state = next_saturation_state(state, saturation_kind[antenna][k]);
+        k++;
+      end
+      result |= (state == 0) ? 2'b01 : (state == 1) ? 2'b10 : 2'b11;
+    end
+    return result;
+  endfunction
+
+  // States 0 and 1, and 2 where the bench cannot tell
+  function automatic int next_saturation_state(int state, int kind);
+    case (kind)
+      EVENT_SET:       return 1;
+      EVENT_MAYBE_SET: return (state == 1) ? 1 : 2;
+      EVENT_CLEAR:     return 0;
+      default:         return (state == 0) ? 0 : 2;
+    endcase
+  endfunction
+
+  function automatic void check_saturated(logic [3:0] seen, longint from_edge, longint to_edge, string what);
+    logic [1:0] allowed;
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
+      allowed = saturation_reads(antenna, from_edge, to_edge);
+      if (!allowed[seen[antenna]])
+        fail($sformatf("%s: SATURATED bit of antenna %0d reads %0d over edges %0d to %0d, expected %0d",
+                       what, antenna, seen[antenna], from_edge, to_edge, !seen[antenna]));
+    end
   endfunction
 
   // ==========================================================================
@@ -512,8 +621,21 @@ module matelasse_tb;
     end
   endtask
 
+  // Times of the recent core edges, which place the first synchronizer
+  // edge of each register transfer
+  longint core_edge_ps [EDGE_RECORD];
+
+  // The time passes through a variable, because the simulator drops its
+  // fraction when $realtime stands in an integer expression.
+  function automatic longint time_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   always @(posedge clk_core) begin
     edge_count++;
+    core_edge_ps[edge_count % EDGE_RECORD] = time_ps();
     predict_edge(edge_count);
   end
 
@@ -527,6 +649,8 @@ module matelasse_tb;
     bit         match [2];
     bit         any;
     output_t    hold;
+    logic [3:0] certain;
+    logic [3:0] possible;
 
     e = edge_count + 1;
     if (e >= check_from_edge) begin
@@ -550,8 +674,16 @@ module matelasse_tb;
                            e, item.sample_edge, item.fill.entry, dac_i, dac_q,
                            item.value[0].dac_i, item.value[0].dac_q));
           end else begin
-            for (int c = 0; c < item.fill.count; c++)
+            certain  = 4'hF;
+            possible = 4'h0;
+            for (int c = 0; c < item.fill.count; c++) begin
               item.fill.alive[c] = match[c];
+              if (match[c]) begin
+                certain  &= item.value[c].saturated;
+                possible |= item.value[c].saturated;
+              end
+            end
+            note_saturation(e, certain, possible);
           end
         end
         count_output(e, item.taps);
@@ -687,10 +819,19 @@ module matelasse_tb;
           source_skip--;
           adc_valid = 1'b0;
         end else begin
-          adc_valid = 1'b1;
-          if (source_queue_i.size() > 0) begin
+          adc_valid        = 1'b1;
+          source_emit_edge = edge_count + 1;
+          if (planned_i.exists(source_emit_edge)) begin
+            adc_i = 12'(planned_i[source_emit_edge]);
+            adc_q = 12'(planned_q[source_emit_edge]);
+            planned_i.delete(source_emit_edge);
+            planned_q.delete(source_emit_edge);
+          end else if (source_queue_i.size() > 0) begin
             adc_i = 12'(source_queue_i.pop_front());
             adc_q = 12'(source_queue_q.pop_front());
+          end else if (source_zero) begin
+            adc_i = '0;
+            adc_q = '0;
           end else begin
             adc_i = random_sample();
             adc_q = random_sample();
@@ -761,7 +902,10 @@ module matelasse_tb;
   logic [31:0] host_response_data   = '0;
   bit          host_response_error  = 1'b0;
   longint      host_ack_edge        = 0;
+  longint      host_raise_edge      = 0;
+  longint      host_raise_ps        = 0;
   longint      host_sync_edge       = 0;
+  bit          host_sync_exact      = 1'b0;
 
   initial begin
     int count;
@@ -771,16 +915,11 @@ module matelasse_tb;
       reg_addr  = host_request_address;
       reg_write = host_request_write;
       reg_wdata = host_request_data;
-      reg_req   = 1'b1;
-      host_open = 1'b1;
-      // first clk_core edge that can see the request level
-      fork
-        begin
-          #(REG_PERIOD_NS / 2.0 + 0.001);
-          host_sync_edge = edge_count + 1;
-        end
-      join_none
-      count     = 0;
+      reg_req         = 1'b1;
+      host_open       = 1'b1;
+      host_raise_edge = edge_count;
+      host_raise_ps   = time_ps();
+      count           = 0;
       while (reg_ack !== 1'b1) begin
         @(negedge clk_reg);
         count++;
@@ -791,6 +930,7 @@ module matelasse_tb;
         end
       end
       host_ack_edge       = edge_count;
+      find_sync_edge();
       host_response_data  = reg_rdata;
       host_response_error = reg_error;
       reg_req             = 1'b0;
@@ -819,6 +959,19 @@ module matelasse_tb;
     end
   end
 
+  // First clk_core edge after the clk_reg edge that sampled reg_req, which
+  // is the edge at which the first synchronizer stage sees the request level
+  function automatic void find_sync_edge();
+    longint step_ps;
+    longint k;
+    step_ps = host_raise_ps + longint'(REG_PERIOD_NS * 500.0);
+    k       = edge_count;
+    while (k > edge_count - EDGE_RECORD + 2 && k > 1 && core_edge_ps[(k - 1) % EDGE_RECORD] > step_ps)
+      k--;
+    host_sync_edge  = k;
+    host_sync_exact = (core_edge_ps[(k - 1) % EDGE_RECORD] != step_ps);
+  endfunction
+
   task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error);
     host_request_write   = write;
@@ -880,6 +1033,7 @@ module matelasse_tb;
         late_strobe_error = 1'b0;
       if (data[1])
         sample_error = 1'b0;
+      note_saturation_clear(data[5:2], host_sync_edge, host_sync_exact);
     end else if (address[11:8] == 4'h4) begin
       schedule_table[address[7:0]] = data;
     end else if (address[11:8] == 4'h8) begin
@@ -916,12 +1070,18 @@ module matelasse_tb;
     expect_equal({data[31:16], data[7:4]}, 0, "STATUS unused bits");
   endtask
 
-  task automatic check_errors(bit clear = 1'b1);
-    logic [31:0] data;
+  // The SATURATED bits may show any value that they held during the read
+  task automatic read_errors(output logic [31:0] data, input string what = "ERRORS");
     read_register(ADDR_ERRORS, data);
-    expect_equal(data, {30'd0, sample_error, late_strobe_error}, "ERRORS");
+    expect_equal({data[31:6], data[1:0]}, {26'd0, sample_error, late_strobe_error}, what);
+    check_saturated(data[5:2], host_raise_edge + 1, host_ack_edge, what);
+  endtask
+
+  task automatic check_errors(bit clear = 1'b1, string what = "ERRORS");
+    logic [31:0] data;
+    read_errors(data, what);
     if (clear && data != 0)
-      write_register(ADDR_ERRORS, 32'h3);
+      write_register(ADDR_ERRORS, 32'h3F);
   endtask
 
   // ==========================================================================
@@ -1070,6 +1230,8 @@ module matelasse_tb;
     // the prediction took the sample after the strobe edge, so its history word is corrected
     samples.history_i[(samples.write_pointer + 255) % 256] = candidate_i[found < 0 ? 0 : found];
     samples.history_q[(samples.write_pointer + 255) % 256] = candidate_q[found < 0 ? 0 : found];
+    if (found >= 0)
+      note_saturation(pulse_edge, candidate[found].saturated, candidate[found].saturated);
     expected.delete();
     taken_edges.delete();
     last_pulse_edge = pulse_edge;
@@ -1099,7 +1261,8 @@ module matelasse_tb;
   task automatic finish_run();
     drain();
     if (error_count == 0) begin
-      $display("bench: %0d outputs checked, latency %0d to %0d cycles", output_count, latency_min, latency_max);
+      $display("bench: %0d outputs checked, %0d of them saturated, latency %0d to %0d cycles",
+               output_count, saturated_outputs, latency_min, latency_max);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL (%0d errors)", error_count);
@@ -1198,6 +1361,8 @@ module matelasse_tb;
 
   // The full and partial runs load the same tables and schedule, drawn from
   // a seed that leaves out the run's name, and differ only in the enables.
+  // The power runs read ERRORS without clearing it, because a clearing write
+  // would add register traffic to their windows.
   task automatic test_workload(bit partial);
     int delays [8];
 
@@ -1214,7 +1379,7 @@ module matelasse_tb;
     write_register(ADDR_ANTENNA_ENABLE, partial ? 32'h3 : 32'hF);
     write_register(ADDR_PATH_ENABLE, partial ? 32'h0F : 32'hFF);
     start_schedule(7);
-    check_errors();
+    check_errors(1'b0);
     write_register(ADDR_SCHEDULE, schedule_word($urandom % 128, 0, 140));
 
     measure_swap = 1'b1;
@@ -1229,7 +1394,7 @@ module matelasse_tb;
     stop_source();
     drain();
     check_status();
-    check_errors();
+    check_errors(1'b0);
 
     if (!partial) begin
       $display("FIGURE cycles_per_sample %0.3f",
@@ -1258,7 +1423,7 @@ module matelasse_tb;
     core_cycles(6000);
     stop_source();
     check_status();
-    check_errors();
+    check_errors(1'b0);
     print_power_window();
   endtask
 
@@ -1644,6 +1809,508 @@ module matelasse_tb;
     $display("FIGURE latency_cycles %0d", latency_max);
   endtask
 
+  // ==========================================================================
+  // Saturation reports
+  // ==========================================================================
+
+  localparam int  SATURATION_CHANNEL = 29;
+  localparam real PI                 = 3.14159265358979;
+
+  bank_t direction_bank;
+  bank_t boundary_bank;
+  bank_t full_scale_bank;
+
+  // Every word of the three snapshots has a delay of 0 or a phase of 0, so
+  // that all coefficients are the CORDIC result at phase 0.
+  task automatic load_saturation_tables();
+    real         angle;
+    logic [31:0] gain;
+    logic [31:0] delay_one;
+    logic [31:0] delay_two;
+    logic [63:0] word;
+    int          path;
+    int          antenna;
+
+    // snapshot 1: two paths on each antenna, turned by 22.5 degrees per antenna
+    for (int tap = 0; tap < NUM_TAPS; tap++) begin
+      path    = tap >> 2;
+      antenna = tap & 3;
+      angle   = real'(antenna) * PI / 8.0;
+      gain    = (path < 2) ? {16'(int'(19000.0 * $cos(angle))), 16'(int'(19000.0 * $sin(angle)))} : 32'd0;
+      write_path_word(table_address(1, path, antenna), {32'd0, gain});
+    end
+
+    // snapshot 2: real coefficients, alike on every antenna. The gains 11194
+    // and 8707 give 18436 and 14340, so a sample of -2048 sums to exactly
+    // -0x4004000, and the paths of delays 1 and 2 (27 and 41) trim the sum.
+    delay_one = delay_for_phase(SATURATION_CHANNEL, 0, 1);
+    delay_two = delay_for_phase(SATURATION_CHANNEL, 0, 2);
+    for (int tap = 0; tap < NUM_TAPS; tap++) begin
+      case (tap >> 2)
+        0:       word = {32'd0, 16'd11194, 16'd0};
+        1:       word = {32'd0, 16'd8707, 16'd0};
+        2:       word = {delay_one, 16'd16, 16'd0};
+        3:       word = {delay_two, 16'd25, 16'd0};
+        default: word = 64'd0;
+      endcase
+      write_path_word(table_address(2, tap >> 2, tap & 3), word);
+    end
+
+    // snapshot 3: full-scale gains on antenna 1
+    for (int tap = 0; tap < NUM_TAPS; tap++) begin
+      path    = tap >> 2;
+      antenna = tap & 3;
+      if (antenna == 1)
+        word = {32'd0, 16'h7FFF, 16'h7FFF};
+      else if (antenna == 0)
+        word = (path < 2) ? {32'd0, 16'd19000, 16'd0} : 64'd0;
+      else
+        word = (path == 0) ? {32'd0, 16'd2000, 16'(-1500)} : 64'd0;
+      write_path_word(table_address(3, path, antenna), word);
+    end
+  endtask
+
+  // Rounded I and Q of every antenna for one sample, in a bank whose paths
+  // all have delay 0
+  function automatic void sample_quotients(bank_t bank, int sample_i, int sample_q, output longint quotient [8]);
+    longint sum_i;
+    longint sum_q;
+    int     tap;
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
+      sum_i = 0;
+      sum_q = 0;
+      for (int path = 0; path < NUM_PATHS; path++) begin
+        tap    = path * NUM_ANTENNAS + antenna;
+        sum_i += longint'(sample_i) * bank.coef_i[tap] - longint'(sample_q) * bank.coef_q[tap];
+        sum_q += longint'(sample_i) * bank.coef_q[tap] + longint'(sample_q) * bank.coef_i[tap];
+      end
+      quotient[2 * antenna]     = round_sum(sum_i);
+      quotient[2 * antenna + 1] = round_sum(sum_q);
+    end
+  endfunction
+
+  // A sample along the direction of one output (I or Q of one antenna, at
+  // one sign) saturates it alone, because every other output lies at least
+  // 22.5 degrees away in snapshot 1.
+  function automatic bit find_saturating_sample(int antenna, bit use_q, bit negative,
+                                                output int sample_i, output int sample_q);
+    real    angle;
+    real    radius;
+    longint quotient [8];
+    int     target;
+    bit     alone;
+    target = 2 * antenna + int'(use_q);
+    for (int attempt = 0; attempt < 400; attempt++) begin
+      radius   = 1075.0 + real'(attempt % 20) * 4.0;
+      angle    = -real'(antenna) * PI / 8.0 + (use_q ? PI / 2.0 : 0.0) + (negative ? PI : 0.0)
+               + real'(attempt / 20 - 10) * 0.003;
+      sample_i = int'(radius * $cos(angle));
+      sample_q = int'(radius * $sin(angle));
+      sample_quotients(direction_bank, sample_i, sample_q, quotient);
+      alone = negative ? (quotient[target] < -2048) : (quotient[target] > 2047);
+      for (int k = 0; k < 8; k++)
+        if (k != target && (quotient[k] > 2047 || quotient[k] < -2048))
+          alone = 1'b0;
+      if (alone)
+        return 1'b1;
+    end
+    fail($sformatf("bench: no sample saturates antenna %0d %s alone", antenna, use_q ? "Q" : "I"));
+    return 1'b0;
+  endfunction
+
+  // Model's SATURATED bits for one sample through a bank of delay-0 paths
+  function automatic logic [3:0] saturation_of(bank_t bank, int sample_i, int sample_q, logic [3:0] antennas);
+    sample_model probe;
+    output_t     result;
+    probe = new();
+    probe.start_step();
+    result = probe.take(sample_i, sample_q, bank, antennas, 8'hFF);
+    return result.saturated;
+  endfunction
+
+  // Edge of a later sample of the running source
+  function automatic longint source_edge(int ahead);
+    return source_emit_edge + longint'(ahead) * SAMPLE_PERIOD;
+  endfunction
+
+  function automatic void plan_sample(longint at_edge, int sample_i, int sample_q);
+    if (at_edge < edge_count + 2 || at_edge <= source_emit_edge
+        || (at_edge - source_emit_edge) % SAMPLE_PERIOD != 0)
+      fail($sformatf("bench: sample planned at edge %0d, which is not a later slot", at_edge));
+    planned_i[at_edge] = sample_i;
+    planned_q[at_edge] = sample_q;
+  endfunction
+
+  task automatic wait_edge(longint at_edge);
+    while (edge_count < at_edge)
+      @(negedge clk_core);
+  endtask
+
+  task automatic wait_first_sample();
+    while (swap_pending || step_first_sample < 0)
+      @(negedge clk_core);
+  endtask
+
+  task automatic expect_saturated(logic [3:0] wanted, string what);
+    logic [31:0] data;
+    read_errors(data, what);
+    expect_equal(data[5:2], wanted, {what, ", SATURATED"});
+  endtask
+
+  // One sample for each output and sign, each cleared alone
+  task automatic saturation_directions();
+    int         sample_i;
+    int         sample_q;
+    longint     at_edge;
+    logic [3:0] wanted;
+    string      what;
+
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
+      for (int sense = 0; sense < 4; sense++) begin
+        if (!find_saturating_sample(antenna, sense[1], sense[0], sample_i, sample_q))
+          continue;
+        wanted = 4'(1 << antenna);
+        what   = $sformatf("antenna %0d %s", antenna, sense[1] ? "Q" : "I");
+        if (sense[0])
+          what = {what, " below -2048"};
+        else
+          what = {what, " above 2047"};
+        expect_equal(saturation_of(direction_bank, sample_i, sample_q, 4'hF), wanted, {"model: ", what});
+        at_edge = source_edge(2);
+        plan_sample(at_edge, sample_i, sample_q);
+        wait_edge(at_edge + LATENCY + 2);
+        expect_saturated(wanted, what);
+        write_register(ADDR_ERRORS, 32'(wanted) << 2);
+        expect_saturated(4'h0, {what, ", cleared"});
+      end
+  endtask
+
+  // All four set, then one bit cleared by a write while the others stay
+  task automatic saturation_clear_alone();
+    longint at_edge;
+    expect_equal(saturation_of(direction_bank, 2047, -2048, 4'hF), 4'hF, "model: corner sample on every antenna");
+    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
+      at_edge = source_edge(2);
+      plan_sample(at_edge, 2047, -2048);
+      wait_edge(at_edge + LATENCY + 2);
+      expect_saturated(4'hF, "every antenna saturated");
+      if (antenna == 0) begin
+        write_register(ADDR_ERRORS, 32'hFFFF_FFC3);
+        expect_saturated(4'hF, "after a write with bits 5:2 at zero");
+      end
+      write_register(ADDR_ERRORS, 32'h4 << antenna);
+      expect_saturated(4'hF & ~(4'h1 << antenna), $sformatf("after clearing antenna %0d alone", antenna));
+      write_register(ADDR_ERRORS, 32'h3C);
+      expect_saturated(4'h0, "after clearing all four");
+    end
+  endtask
+
+  // A clearing write placed by the write-timing rule so that it takes effect
+  // at the edge that sets the bit (the bit stays set) or one edge after it
+  // (the bit is cleared)
+  task automatic saturation_at_clear(int antenna, bit later);
+    int         sample_i;
+    int         sample_q;
+    logic [3:0] wanted;
+    longint     period_ps;
+    longint     offset_ps;
+    longint     reg_period_ps;
+    longint     sync_edge;
+    longint     sample_edge;
+    int         cycles;
+
+    wanted = 4'(1 << antenna);
+    void'(find_saturating_sample(antenna, 1'b0, 1'b0, sample_i, sample_q));
+    expect_saturated(4'h0, "before the clearing write");
+    repeat (3) @(negedge clk_reg);
+
+    // reg_req rises at the clk_reg falling edge cycles periods from now
+    reg_period_ps = longint'(REG_PERIOD_NS * 1000.0);
+    period_ps     = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
+    cycles        = 0;
+    for (int k = 2; k < 40 && cycles == 0; k++) begin
+      offset_ps   = time_ps() + longint'(k) * reg_period_ps + reg_period_ps / 2
+                  - core_edge_ps[edge_count % EDGE_RECORD];
+      sync_edge   = edge_count + offset_ps / period_ps + 1;
+      sample_edge = sync_edge + WRITE_EDGES - LATENCY - longint'(later);
+      if (offset_ps % period_ps > 10 && offset_ps % period_ps < period_ps - 10
+          && sample_edge > source_emit_edge + SAMPLE_PERIOD
+          && (sample_edge - source_emit_edge) % SAMPLE_PERIOD == 0)
+        cycles = k;
+    end
+    if (cycles == 0) begin
+      fail("bench: no register cycle places the clearing write");
+      return;
+    end
+    plan_sample(sample_edge, sample_i, sample_q);
+    repeat (cycles - 1) @(negedge clk_reg);
+    write_register(ADDR_ERRORS, 32'(wanted) << 2);
+    if (host_sync_edge != sync_edge || !host_sync_exact)
+      fail($sformatf("bench: clearing write first seen at edge %0d, planned for %0d", host_sync_edge, sync_edge));
+    $display("bench: clear of antenna %0d acts at edge %0d, saturation at edge %0d", antenna,
+             sync_edge + WRITE_EDGES, sample_edge + LATENCY);
+    if (later)
+      expect_saturated(4'h0, $sformatf("antenna %0d saturated one edge before its clear takes effect", antenna));
+    else
+      expect_saturated(wanted, $sformatf("antenna %0d saturated at the edge at which its clear takes effect", antenna));
+    write_register(ADDR_ERRORS, 32'h3C);
+  endtask
+
+  // Entry 2 ends on samples that saturate antenna 2, then entry 3 runs with
+  // antenna 2 disabled while its combiner registers hold those sums.
+  task automatic saturation_held();
+    int     sample_i;
+    int     sample_q;
+    longint last_edge;
+
+    void'(find_saturating_sample(2, 1'b0, 1'b0, sample_i, sample_q));
+    wait_ready();
+    strobe_at_slot(3);
+    wait_first_sample();
+    last_edge = step_first_sample + longint'(step_fill.length - 1) * SAMPLE_PERIOD;
+    for (int k = 0; k < 3; k++)
+      plan_sample(last_edge - k * SAMPLE_PERIOD, sample_i, sample_q);
+    wait_step_end();
+    drain();
+    expect_saturated(4'b0100, "the last samples of a step");
+    write_register(ADDR_ERRORS, 32'h10);
+    expect_saturated(4'h0, "the last samples of a step, cleared");
+
+    write_register(ADDR_ANTENNA_ENABLE, 32'hB);
+    void'(find_saturating_sample(3, 1'b1, 1'b1, sample_i, sample_q));
+    wait_ready();
+    strobe_at_slot(5);
+    wait_first_sample();
+    plan_sample(source_edge(20), sample_i, sample_q);
+    wait_step_end();
+    drain();
+    expect_saturated(4'b1000, "antenna 2 disabled after it saturated");
+    write_register(ADDR_ERRORS, 32'h3C);
+  endtask
+
+  // Entry 4 with antenna 1 disabled, whose full-scale gains would saturate
+  // on every sample
+  task automatic saturation_full_scale();
+    int         values [8][2] = '{'{2047, 2047}, '{-2048, 2047}, '{2047, -2048}, '{-2048, -2048},
+                                  '{600, -700}, '{-1000, 0}, '{0, 1500}, '{-300, 200}};
+    logic [3:0] wanted;
+    logic [3:0] enabled_all;
+
+    write_register(ADDR_ANTENNA_ENABLE, 32'hD);
+    wait_ready();
+    strobe_at_slot(0);
+    wait_first_sample();
+    wanted = 4'h0;
+    for (int k = 0; k < 8; k++) begin
+      enabled_all = saturation_of(full_scale_bank, values[k][0], values[k][1], 4'hF);
+      if (!enabled_all[1])
+        fail($sformatf("bench: sample %0d does not saturate antenna 1 when enabled", k));
+      wanted |= saturation_of(full_scale_bank, values[k][0], values[k][1], 4'hD);
+      plan_sample(source_edge(4 + 3 * k), values[k][0], values[k][1]);
+    end
+    if (wanted != 4'b0001)
+      fail($sformatf("bench: full-scale samples saturate antennas %b, expected antenna 0 alone", wanted));
+    wait_step_end();
+    drain();
+    expect_saturated(wanted, "antenna 1 disabled with full-scale gains");
+    write_register(ADDR_ERRORS, 32'h3C);
+    write_register(ADDR_ANTENNA_ENABLE, 32'hF);
+  endtask
+
+  // Samples of delays 0, 1 and 2 whose sum in snapshot 2 is exactly the target
+  function automatic bit solve_boundary(longint target, longint main_coef, longint near_coef, longint far_coef,
+                                        output int samples [3]);
+    longint rest;
+    longint trim;
+    for (int offset = -2; offset <= 2; offset++) begin
+      samples[0] = int'(target / main_coef) + offset;
+      if (samples[0] < -2048 || samples[0] > 2047)
+        continue;
+      rest = target - longint'(samples[0]) * main_coef;
+      for (int near = -700; near <= 700; near++) begin
+        trim = rest - longint'(near) * near_coef;
+        if (trim % far_coef == 0 && trim / far_coef >= -700 && trim / far_coef <= 700) begin
+          samples[1] = near;
+          samples[2] = int'(trim / far_coef);
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The four sums of the rounding boundary, on I and on Q of all antennas
+  task automatic saturation_boundaries();
+    longint targets [4] = '{64'sh3FFBFFF, 64'sh3FFC000, -64'sh4004000, -64'sh4004001};
+    longint main_coef;
+    longint near_coef;
+    longint far_coef;
+    longint sum;
+    int     samples [3];
+    bit     saturates;
+    bit     use_q;
+    longint at_edge;
+    string  what;
+
+    main_coef = 0;
+    near_coef = 0;
+    far_coef  = 0;
+    for (int tap = 0; tap < NUM_TAPS; tap++)
+      if (boundary_bank.coef_q[tap] != 0 || boundary_bank.coef_i[tap] != boundary_bank.coef_i[tap & ~3])
+        fail($sformatf("bench: boundary coefficient of tap %0d is not real or differs between antennas", tap));
+    for (int path = 0; path < NUM_PATHS; path++)
+      case (boundary_bank.delay[path])
+        0:       main_coef += boundary_bank.coef_i[NUM_ANTENNAS * path];
+        1:       near_coef += boundary_bank.coef_i[NUM_ANTENNAS * path];
+        2:       far_coef  += boundary_bank.coef_i[NUM_ANTENNAS * path];
+        default: fail($sformatf("bench: boundary path %0d has delay %0d", path, boundary_bank.delay[path]));
+      endcase
+    $display("bench: boundary coefficients %0d, %0d and %0d for delays 0, 1 and 2", main_coef, near_coef, far_coef);
+
+    wait_ready();
+    strobe_at_slot(6);
+    wait_first_sample();
+    core_cycles(40);
+    for (int k = 0; k < 8; k++) begin
+      use_q = (k >= 4);
+      what  = $sformatf("%s sum %0d", use_q ? "Q" : "I", targets[k % 4]);
+      if (!solve_boundary(targets[k % 4], main_coef, near_coef, far_coef, samples)) begin
+        fail($sformatf("bench: no samples give the %s", what));
+        continue;
+      end
+      sum = longint'(samples[0]) * main_coef + longint'(samples[1]) * near_coef + longint'(samples[2]) * far_coef;
+      expect_equal(sum, targets[k % 4], "bench: boundary sum");
+      saturates = output_saturates(sum);
+      expect_equal(saturates, k % 2, {"model: saturation of the ", what});
+      at_edge = source_edge(2);
+      for (int d = 0; d < 3; d++)
+        plan_sample(at_edge + longint'(2 - d) * SAMPLE_PERIOD, use_q ? 0 : samples[d], use_q ? samples[d] : 0);
+      wait_edge(at_edge + 2 * SAMPLE_PERIOD + LATENCY + 2);
+      expect_saturated(saturates ? 4'hF : 4'h0, what);
+      if (saturates)
+        write_register(ADDR_ERRORS, 32'h3C);
+    end
+  endtask
+
+  // A strobe placed so that one planned sample is the last of the old step
+  // (at the swap edge) or the first of the new one
+  task automatic strobe_for_sample(longint sample_edge, bit first_new);
+    longint strobe_edge;
+    strobe_edge = sample_edge - swap_delay - (first_new ? 1 : 0);
+    while (edge_count + 1 < strobe_edge)
+      @(negedge clk_core);
+    timebase_hop = 1'b1;
+    @(negedge clk_core);
+    if (!swap_pending || swap_edge != sample_edge + (first_new ? 0 : 1))
+      fail($sformatf("bench: swap at edge %0d, planned for %0d", swap_edge, sample_edge + (first_new ? 0 : 1)));
+    repeat (3) @(negedge clk_core);
+    timebase_hop = 1'b0;
+  endtask
+
+  // Saturations in the samples on each side of two swaps that change the
+  // antenna enables
+  task automatic saturation_at_swaps();
+    int     old_i;
+    int     old_q;
+    int     new_i;
+    int     new_q;
+    int     next_i;
+    int     next_q;
+    longint at_edge;
+
+    // entry 6 with every antenna, then entry 7 with antennas 1 and 3: the
+    // sample at the swap edge still has every antenna
+    wait_ready();
+    strobe_at_slot(2);
+    wait_first_sample();
+    write_register(ADDR_ANTENNA_ENABLE, 32'hA);
+    void'(find_saturating_sample(0, 1'b0, 1'b0, old_i, old_q));
+    void'(find_saturating_sample(2, 1'b0, 1'b0, new_i, new_q));
+    void'(find_saturating_sample(1, 1'b0, 1'b1, next_i, next_q));
+    wait_ready();
+    at_edge = source_edge(4);
+    plan_sample(at_edge, old_i, old_q);
+    plan_sample(at_edge + SAMPLE_PERIOD, new_i, new_q);
+    plan_sample(at_edge + 2 * SAMPLE_PERIOD, next_i, next_q);
+    strobe_for_sample(at_edge, 1'b0);
+    wait_edge(at_edge + 2 * SAMPLE_PERIOD + LATENCY + 2);
+    expect_saturated(4'b0011, "the sample at a swap edge and the two after it");
+    write_register(ADDR_ERRORS, 32'h3C);
+
+    // entry 7, then entry 0 with antennas 0 and 2: the first sample after
+    // the swap edge has the new enables
+    write_register(ADDR_ANTENNA_ENABLE, 32'h5);
+    void'(find_saturating_sample(3, 1'b1, 1'b0, next_i, next_q));
+    wait_ready();
+    at_edge = source_edge(4);
+    plan_sample(at_edge - SAMPLE_PERIOD, old_i, old_q);
+    plan_sample(at_edge, new_i, new_q);
+    plan_sample(at_edge + SAMPLE_PERIOD, next_i, next_q);
+    strobe_for_sample(at_edge, 1'b1);
+    wait_edge(at_edge + SAMPLE_PERIOD + LATENCY + 2);
+    expect_saturated(4'b0100, "the sample before a swap edge and the two after it");
+    write_register(ADDR_ERRORS, 32'h3C);
+  endtask
+
+  // Saturating samples in flight when the core reset falls
+  task automatic saturation_reset();
+    for (int k = 2; k < 60; k++)
+      plan_sample(source_edge(k), 2047, -2048);
+    core_cycles(60);
+    expect_saturated(4'b0101, "traffic before the core reset");
+    core_cycles(3);
+    rst_core_n = 1'b0;
+    #(RESET_LENGTH_NS);
+    stop_source();
+    rst_core_n = 1'b1;
+    planned_i.delete();
+    planned_q.delete();
+    core_cycles(RESET_RELEASE + 40);
+    repeat (6) @(negedge clk_reg);
+    expect_saturated(4'h0, "after a core reset in mid-traffic");
+    check_register(ADDR_ANTENNA_ENABLE, 32'hF, "ANTENNA_ENABLE after the core reset");
+  endtask
+
+  task automatic test_saturation();
+    load_snapshot(0, delays_short);
+    load_saturation_tables();
+    write_register(ADDR_SCHEDULE,         schedule_word(SATURATION_CHANNEL, 0, 1));
+    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(SATURATION_CHANNEL, 1, 8000));
+    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(SATURATION_CHANNEL, 1, 40));
+    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(SATURATION_CHANNEL, 1, 60));
+    write_register(ADDR_SCHEDULE | 12'd4, schedule_word(SATURATION_CHANNEL, 3, 60));
+    write_register(ADDR_SCHEDULE | 12'd5, schedule_word(SATURATION_CHANNEL, 2, 4000));
+    write_register(ADDR_SCHEDULE | 12'd6, schedule_word(SATURATION_CHANNEL, 1, 4000));
+    write_register(ADDR_SCHEDULE | 12'd7, schedule_word(SATURATION_CHANNEL, 1, 4000));
+    start_schedule(7);
+    check_errors();
+    write_register(ADDR_SCHEDULE, schedule_word(SATURATION_CHANNEL, 1, 4000));
+    direction_bank  = fill_bank(schedule_table[1], path_table);
+    boundary_bank   = fill_bank(schedule_table[5], path_table);
+    full_scale_bank = fill_bank(schedule_table[4], path_table);
+
+    // entry 1, samples at zero unless planned
+    source_zero = 1'b1;
+    start_source();
+    wait_ready();
+    strobe_at_slot(0);
+    wait_first_sample();
+    core_cycles(40);
+    saturation_directions();
+    saturation_clear_alone();
+    for (int k = 0; k < 4; k++)
+      saturation_at_clear(k < 2 ? 3 : 0, k[0]);
+
+    saturation_held();
+    saturation_full_scale();
+    saturation_boundaries();
+    saturation_at_swaps();
+    saturation_reset();
+    source_zero = 1'b0;
+    drain();
+    $display("FIGURE latency_cycles %0d", latency_max);
+  endtask
+
   // ==========================================================================
   // Register map, errors and table access
   // ==========================================================================
@@ -1790,13 +2457,12 @@ module matelasse_tb;
     core_cycles(60);
     source_off_slot = 1;
     core_cycles(40);
-    read_register(ADDR_ERRORS, data);
-    expect_equal(data, 32'h3, "ERRORS both set");
     expect_equal({sample_error, late_strobe_error}, 2'b11, "bench: predicted errors");
+    check_errors(1'b0, "ERRORS both set");
     write_register(ADDR_ERRORS, 32'h1);
-    check_register(ADDR_ERRORS, 32'h2, "ERRORS after clearing LATE_STROBE");
+    check_errors(1'b0, "ERRORS after clearing LATE_STROBE");
     write_register(ADDR_ERRORS, 32'h2);
-    check_register(ADDR_ERRORS, 32'h0, "ERRORS after clearing SAMPLE_ERROR");
+    check_errors(1'b0, "ERRORS after clearing SAMPLE_ERROR");
     errors_clear_race();
     check_status();
   endtask
@@ -2840,7 +3506,7 @@ module matelasse_tb;
     $display("bench: test %s, seed %0d, core period %0.4f ns, register clock offset %0.3f ns",
              test_name, seed, core_period, reg_offset);
     if (!(test_name inside {"workload", "partial", "idle", "reset_core", "reset_reg", "reset_both",
-                            "delays", "swaps", "arith", "registers", "samples"})) begin
+                            "delays", "swaps", "arith", "registers", "samples", "saturation"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2912,4 +3578,12 @@ module matelasse_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "saturation") begin
+      test_saturation();
+      finish_run();
+    end
+  end
+
 endmodule
