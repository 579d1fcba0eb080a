// ============================================================================
// matelasse_tb.sv  Self-checking testbench of the reflector top
// ============================================================================

`timescale 1ns/1ps

module matelasse_tb;

  import matelasse_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int    LATENCY          = 20;
  localparam int    SAMPLE_PERIOD    = 8;
  localparam int    NUM_SNAPSHOTS    = 4;
  localparam int    STROBE_INTERVAL  = 1024;
  localparam int    LATE_MARGIN      = 40;
  localparam int    RESET_CORE_SKIP  = 6;
  localparam int    RESET_RELEASE    = 8;
  localparam real   RESET_LENGTH_NS  = 40.0;
  localparam real   REG_PERIOD_NS    = 10.0;
  localparam int    REG_TIMEOUT      = 128;
  localparam int    WRITE_EDGES      = 4;
  localparam int    EDGE_RECORD      = 1024;

  // The derivative holds 512 samples a copy and takes 9.23 delay words
`ifdef MATELASSE_H512
  localparam int    HISTORY_DEPTH    = 512;
`else
  localparam int    HISTORY_DEPTH    = 256;
`endif
  localparam int    DELAY_FRACTION   = 32 - $clog2(HISTORY_DEPTH);
  localparam logic [31:0] FRACTION_MASK = (32'd1 << DELAY_FRACTION) - 32'd1;

  localparam logic [11:0] ADDR_CONTROL        = 12'h000;
  localparam logic [11:0] ADDR_SCHEDULE_LAST  = 12'h001;
  localparam logic [11:0] ADDR_ANTENNA_ENABLE = 12'h002;
  localparam logic [11:0] ADDR_PATH_ENABLE    = 12'h003;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_ERRORS         = 12'h005;
  localparam logic [11:0] ADDR_ERROR_ADDRESS  = 12'h006;
  localparam logic [11:0] ADDR_CARRIER        = 12'h010;
  localparam logic [11:0] ADDR_SCHEDULE       = 12'h400;
  localparam logic [11:0] ADDR_PATH_TABLE     = 12'h800;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        adc_valid;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        dac_valid;
  logic [47:0] dac_i;
  logic [47:0] dac_q;
  logic        timebase_hop;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef MATELASSE_H512
  matelasse_h512 dut (
`else
  matelasse dut (
`endif
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .adc_valid    (adc_valid),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .dac_valid    (dac_valid),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .timebase_hop (timebase_hop),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string test_name   = "workload";
  bit    verbose     = 1'b0;
  int    seed        = 1;
  real   core_period = 0.8889;
  real   reg_offset  = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    void'($urandom(seed * 7919 + test_name.len() * 104729 + test_name.getc(0) * 31 + test_name.getc(1)));
    reg_offset = real'($urandom % 10000) / 1000.0;
  end

  initial begin
    clk_core = 1'b0;
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #0.2;
    #(reg_offset);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%0t] ERROR %s", $time, message);
    if (error_count == 60) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void expect_equal(longint seen, longint wanted, string what);
    if (seen != wanted)
      fail($sformatf("%s: seen 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // ==========================================================================
  // Predicted state of the block
  // ==========================================================================

  class fill_record;
    bank_t       bank [2];
    int          count;
    bit          alive [2];
    int          length;
    int          entry;
    logic [31:0] word;
    bit          carrier;
    longint      taken_at;

    function new();
      count    = 1;
      alive[0] = 1'b1;
      alive[1] = 1'b0;
      length   = 0;
      entry    = 0;
      word     = '0;
      carrier  = 1'b0;
      taken_at = -1;
    endfunction
  endclass

  class expectation;
    output_t     value [2];
    fill_record  fill;
    longint      sample_edge;
    int          taps;
    int          longest;
  endclass

  // tables and registers as written
  logic [63:0] path_table     [128];
  logic [31:0] schedule_table [256];
  logic [31:0] staged_low;
  logic [7:0]  schedule_last;
  logic [3:0]  antenna_enable;
  logic [7:0]  path_enable;
  bit          carrier_table;
  bit          late_strobe_error;
  bit          sample_error;
  longint      saturation_edge [NUM_ANTENNAS][$];
  int          saturation_kind [NUM_ANTENNAS][$];
  int          saturated_outputs = 0;
  access_error_model access_errors;

  // sequencer and engine
  bit          running;
  int          pointer;
  bit          active_bank;
  fill_record  pending_fill;
  longint      ready_at;
  longint      not_ready_until;
  longint      last_swap_strobe;
  bit          swap_pending;
  longint      swap_edge;
  int          swap_delay;
  bit          calibrating;
  bit          strobe_race;
  longint      last_hop_edge;
  longint      race_strobe_edge;
  bit          enable_race;
  logic [3:0]  race_antenna_enable [2];
  logic [7:0]  race_path_enable [2];
  bit          enable_write_path;
  longint      enable_write_edge;
  logic [7:0]  enable_write_value;

  // input port and step
  bit          step_active;
  bit          first_pending;
  int          remaining;
  longint      slot_origin;
  longint      last_taken_edge;
  fill_record  step_fill;
  logic [3:0]  step_antenna_enable;
  logic [7:0]  step_path_enable;
  longint      step_start_edge;
  longint      step_first_sample;
  longint      status_change_edge;
  sample_model #(HISTORY_DEPTH) samples;

  // core edges, reset window and expected outputs
  longint      edge_count;
  bit          core_reset_seen;
  longint      core_ready_edge;
  longint      check_from_edge;
  bit          hop_previous;
  expectation  expected [longint];
  longint      taken_edges [$];

  // figures
  int          latency_max;
  int          latency_min;
  longint      output_count;
  longint      last_pulse_edge;
  output_t     last_pulse_value;
  int          swap_cycles_max;
  int          swap_cycles_seen [$];
  longint      last_strobe_edge;
  bit          measure_swap;
  bit          measure_window;
  longint      window_first_edge;
  longint      window_last_edge;
  longint      window_outputs;
  longint      window_taps;
  int          window_full_taps;
  int          window_taps_max;
  int          longest_delay;
  real         longest_delay_ns;
  int          recent_longest;

  // sample source
  bit          source_on;
  int          source_spacing;
  int          source_counter;
  int          source_queue_i [$];
  int          source_queue_q [$];
  int          source_skip;
  int          source_off_slot;
  bit          source_zero;
  longint      source_emit_edge;
  int          planned_i [longint];
  int          planned_q [longint];

  // own sample generator of the power windows
  bit          source_private;
  int unsigned source_state;
  int unsigned source_checksum;
  int          source_window_samples;

  initial begin
    for (int i = 0; i < 128; i++)
      path_table[i] = '0;
    for (int i = 0; i < 256; i++)
      schedule_table[i] = '0;
    staged_low         = '0;
    samples            = new();
    access_errors      = new();
    pending_fill       = new();
    step_fill          = new();
    swap_delay         = -1;
    calibrating        = 1'b0;
    strobe_race        = 1'b0;
    race_strobe_edge   = -1;
    enable_race        = 1'b0;
    enable_write_edge  = -1;
    edge_count         = 0;
    core_reset_seen    = 1'b0;
    core_ready_edge    = 1 << 30;
    check_from_edge    = 1 << 30;
    hop_previous       = 1'b0;
    latency_max        = 0;
    latency_min        = 1 << 30;
    output_count       = 0;
    last_pulse_edge    = -100;
    last_pulse_value.dac_i = '0;
    last_pulse_value.dac_q = '0;
    swap_cycles_max    = 0;
    last_strobe_edge   = -1;
    measure_swap       = 1'b0;
    measure_window     = 1'b0;
    window_first_edge  = -1;
    window_last_edge   = -1;
    window_outputs     = 0;
    window_taps        = 0;
    window_full_taps   = 0;
    window_taps_max    = 0;
    longest_delay      = -1;
    longest_delay_ns   = 0.0;
    recent_longest     = -1;
    source_on          = 1'b0;
    source_spacing     = SAMPLE_PERIOD;
    source_counter     = 0;
    source_skip        = 0;
    source_off_slot    = 0;
    source_zero        = 1'b0;
    source_emit_edge   = -1;
    source_private     = 1'b0;
    source_state       = 32'd1;
    source_checksum    = 32'd0;
    source_window_samples = 0;
    last_swap_strobe   = -1;
    reset_core_state();
  end

  function automatic void reset_core_state();
    schedule_last       = 8'd0;
    antenna_enable      = 4'hF;
    path_enable         = 8'hFF;
    carrier_table       = 1'b0;
    late_strobe_error   = 1'b0;
    sample_error        = 1'b0;
    running             = 1'b0;
    pointer             = 0;
    active_bank         = 1'b0;
    ready_at            = 1 << 40;
    not_ready_until     = 0;
    swap_pending        = 1'b0;
    swap_edge           = 0;
    step_active         = 1'b0;
    first_pending       = 1'b0;
    remaining           = 0;
    slot_origin         = 0;
    last_taken_edge     = -100;
    step_antenna_enable = 4'hF;
    step_path_enable    = 8'hFF;
    step_start_edge     = 0;
    step_first_sample   = -1;
    status_change_edge  = 0;
    staged_low          = '0;
    samples.reset();
    access_errors.reset();
    expected.delete();
    taken_edges.delete();
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
      saturation_edge[antenna].delete();
      saturation_kind[antenna].delete();
    end
  endfunction

  // ==========================================================================
  // SATURATED bits of ERRORS
  // ==========================================================================

  // Each bit keeps its events in edge order. Within one edge a clear comes
  // before a set, because a saturation at the edge at which a clearing write
  // takes effect leaves the bit set.
  localparam int EVENT_SET         = 0;
  localparam int EVENT_MAYBE_SET   = 1;
  localparam int EVENT_CLEAR       = 2;
  localparam int EVENT_MAYBE_CLEAR = 3;

  function automatic void add_saturation_event(int antenna, longint at_edge, int kind);
    int position;
    position = saturation_edge[antenna].size();
    while (position > 0 && (saturation_edge[antenna][position - 1] > at_edge
                            || (kind >= EVENT_CLEAR && saturation_edge[antenna][position - 1] == at_edge
                                && saturation_kind[antenna][position - 1] < EVENT_CLEAR)))
      position--;
    saturation_edge[antenna].insert(position, at_edge);
    saturation_kind[antenna].insert(position, kind);
  endfunction

  // Saturations of one output, set at the edge that sees dac_valid
  function automatic void note_saturation(longint at_edge, logic [3:0] certain, logic [3:0] possible);
    if (possible != 0)
      saturated_outputs++;
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
      if (certain[antenna])
        add_saturation_event(antenna, at_edge, EVENT_SET);
      else if (possible[antenna])
        add_saturation_event(antenna, at_edge, EVENT_MAYBE_SET);
  endfunction

  // A clearing write, at the edge given by the write's first synchronizer
  // edge, or at either of two edges when that edge met a clk_reg edge
  function automatic void note_saturation_clear(logic [3:0] mask, longint sync_edge, bit exact);
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
      if (mask[antenna]) begin
        if (exact) begin
          add_saturation_event(antenna, sync_edge + WRITE_EDGES, EVENT_CLEAR);
        end else begin
          add_saturation_event(antenna, sync_edge + WRITE_EDGES - 1, EVENT_MAYBE_CLEAR);
          add_saturation_event(antenna, sync_edge + WRITE_EDGES, EVENT_MAYBE_CLEAR);
        end
      end
  endfunction

  // Values that one bit can read over the edges of a transfer: bit 0 of the
  // result allows 0, bit 1 allows 1
  function automatic logic [1:0] saturation_reads(int antenna, longint from_edge, longint to_edge);
    int         state;
    int         k;
    longint     at_edge;
    logic [1:0] result;

    state = 0;
    k     = 0;
    while (k < saturation_edge[antenna].size() && saturation_edge[antenna][k] < from_edge) begin
      state = next_saturation_state(state, saturation_kind[antenna][k]);
      k++;
    end
    result = (state == 0) ? 2'b01 : (state == 1) ? 2'b10 : 2'b11;
    while (k < saturation_edge[antenna].size() && saturation_edge[antenna][k] <= to_edge) begin
      at_edge = saturation_edge[antenna][k];
      while (k < saturation_edge[antenna].size() && saturation_edge[antenna][k] == at_edge) begin
        state = next_saturation_state(state, saturation_kind[antenna][k]);
        k++;
      end
      result |= (state == 0) ? 2'b01 : (state == 1) ? 2'b10 : 2'b11;
    end
    return result;
  endfunction

  // States 0 and 1, and 2 where the bench cannot tell
  function automatic int next_saturation_state(int state, int kind);
    case (kind)
      EVENT_SET:       return 1;
      EVENT_MAYBE_SET: return (state == 1) ? 1 : 2;
      EVENT_CLEAR:     return 0;
      default:         return (state == 0) ? 0 : 2;
    endcase
  endfunction

  function automatic void check_saturated(logic [3:0] seen, longint from_edge, longint to_edge, string what);
    logic [1:0] allowed;
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
      allowed = saturation_reads(antenna, from_edge, to_edge);
      if (!allowed[seen[antenna]])
        fail($sformatf("%s: SATURATED bit of antenna %0d reads %0d over edges %0d to %0d, expected %0d",
                       what, antenna, seen[antenna], from_edge, to_edge, !seen[antenna]));
    end
  endfunction

  // ==========================================================================
  // Bank fills
  // ==========================================================================

  // taken_at is the edge E by which a CARRIER write must take effect to
  // reach the fill, or -1 where no write can meet it
  function automatic fill_record make_fill(int entry, longint taken_at = -1);
    fill_record fill;
    fill          = new();
    fill.entry    = entry;
    fill.word     = schedule_table[entry];
    fill.length   = int'(fill.word[31:16]);
    fill.carrier  = carrier_table;
    fill.taken_at = taken_at;
    fill.bank[0]  = fill_bank(fill.word, path_table, carrier_table, DELAY_FRACTION);
    return fill;
  endfunction

  // A second outcome of a fill, for a table write that meets it
  function automatic void add_alternative(fill_record fill, logic [31:0] word, logic [63:0] table_copy [128]);
    fill.bank[1]  = fill_bank(word, table_copy, fill.carrier, DELAY_FRACTION);
    fill.alive[1] = 1'b1;
    fill.count    = 2;
  endfunction

  // A disabled tap adds exactly what a zero coefficient adds, so the two
  // shadowed values of an enable race become two banks with all taps on.
  function automatic bank_t masked_bank(bank_t bank, logic [3:0] antennas, logic [7:0] paths);
    bank_t result;
    result = bank;
    for (int tap = 0; tap < NUM_TAPS; tap++)
      if (!(antennas[tap & 3] && paths[tap >> 2])) begin
        result.coef_i[tap] = 0;
        result.coef_q[tap] = 0;
      end
    return result;
  endfunction

  function automatic fill_record enable_alternatives(fill_record fill);
    fill_record result;
    result          = new();
    result.entry    = fill.entry;
    result.word     = fill.word;
    result.length   = fill.length;
    result.carrier  = fill.carrier;
    result.taken_at = fill.taken_at;
    result.count    = 2;
    result.alive[1] = 1'b1;
    for (int c = 0; c < 2; c++)
      result.bank[c] = masked_bank(fill.bank[0], race_antenna_enable[c], race_path_enable[c]);
    return result;
  endfunction

  // ==========================================================================
  // Core-side prediction, one call per clk_core edge
  // ==========================================================================

  task automatic predict_edge(longint e);
    bit          strobe;
    expectation  item;
    output_t     value;

    // core reset
    if (!rst_core_n) begin
      if (!core_reset_seen) begin
        core_reset_seen = 1'b1;
        reset_core_state();
        check_from_edge = e + RESET_CORE_SKIP;
      end
      core_ready_edge = e + RESET_RELEASE;
      hop_previous    = timebase_hop;
      return;
    end
    core_reset_seen = 1'b0;
    if (e < core_ready_edge) begin
      if (adc_valid)
        fail($sformatf("bench: adc_valid driven at edge %0d, inside the reset release", e));
      hop_previous = timebase_hop;
      return;
    end

    // swap in effect from this edge
    if (swap_pending && e == swap_edge) begin
      swap_pending        = 1'b0;
      active_bank         = ~active_bank;
      step_fill           = pending_fill;
      step_antenna_enable = antenna_enable;
      step_path_enable    = path_enable;
      if (enable_race) begin
        step_fill           = enable_alternatives(pending_fill);
        step_antenna_enable = 4'hF;
        step_path_enable    = 8'hFF;
      end

      // An enable write placed against this swap, whose edge E is e-1: the
      // new value up to E-2, the old one from E-1 on
      if (enable_write_edge >= 0) begin
        if (enable_write_edge < e - 2) begin
          step_antenna_enable = enable_write_path ? antenna_enable : enable_write_value[3:0];
          step_path_enable    = enable_write_path ? enable_write_value : path_enable;
        end
        enable_write_edge = -1;
      end
      remaining           = pending_fill.length;
      step_active         = (remaining > 0);
      first_pending       = 1'b1;
      step_start_edge     = e;
      step_first_sample   = -1;
      samples.start_step();
      status_change_edge  = e;
      if (verbose)
        $display("bench: swap at edge %0d, entry %0d, length %0d", e, pending_fill.entry, remaining);
      pointer             = (pointer + 1) % (int'(schedule_last) + 1);
      pending_fill        = make_fill(pointer, e - 1);
      not_ready_until     = last_swap_strobe + LATE_MARGIN;
      ready_at            = last_swap_strobe + STROBE_INTERVAL;
    end

    // hop strobe
    strobe       = timebase_hop && !hop_previous;
    hop_previous = timebase_hop;
    if (strobe)
      last_hop_edge = e;
    if (strobe && strobe_race) begin
      race_strobe_edge = e;
    end else if (strobe && running) begin
      if (swap_pending) begin
        late_strobe_error = 1'b1;
      end else if (e >= ready_at) begin
        if (swap_delay < 0 && !calibrating)
          fail("bench: swap without a measured swap delay");
        swap_pending     = 1'b1;
        swap_edge        = e + (calibrating ? 1 : swap_delay + 1);
        last_swap_strobe = e;
        last_strobe_edge = e;
        ready_at         = 1 << 40;
      end else if (e < not_ready_until) begin
        late_strobe_error = 1'b1;
      end else begin
        fail($sformatf("bench: strobe at edge %0d with the bank state unknown", e));
      end
    end

    // sample slot
    if (step_active) begin
      if (first_pending) begin
        if (adc_valid && e - last_taken_edge < SAMPLE_PERIOD) begin
          note_sample_error(e, "too early");
        end else if (adc_valid) begin
          first_pending = 1'b0;
          slot_origin   = e;
          take_sample(e);
        end
      end else if ((e - slot_origin) % SAMPLE_PERIOD == 0) begin
        if (adc_valid)
          take_sample(e);
        else
          note_sample_error(e, "missing");
      end else if (adc_valid) begin
        note_sample_error(e, "off its slot");
      end
    end
  endtask

  longint last_sample_error_edge = -1;

  function automatic void note_sample_error(longint e, string what);
    sample_error = 1'b1;
    last_sample_error_edge = e;
    if (verbose)
      $display("bench: sample %s at edge %0d", what, e);
  endfunction

  task automatic take_sample(longint e);
    expectation item;
    last_taken_edge = e;
    if (step_first_sample < 0) begin
      step_first_sample = e;
      if (measure_swap && last_strobe_edge >= 0 && step_start_edge > last_strobe_edge) begin
        swap_cycles_seen.push_back(int'(e - last_strobe_edge));
        if (e - last_strobe_edge > swap_cycles_max)
          swap_cycles_max = int'(e - last_strobe_edge);
      end
    end
    item             = new();
    item.fill        = step_fill;
    item.sample_edge = e;
    samples.store(sign12(adc_i), sign12(adc_q));
    for (int c = 0; c < step_fill.count; c++)
      item.value[c] = samples.combine(step_fill.bank[c], step_antenna_enable, step_path_enable);
    item.taps = samples.active_taps(step_fill.bank[0], step_antenna_enable, step_path_enable);
    item.longest = contributing_delay(step_fill.bank[0], step_antenna_enable, step_path_enable);
    samples.advance();
    expected[e + LATENCY] = item;
    taken_edges.push_back(e);
    remaining--;
    if (remaining == 0) begin
      step_active        = 1'b0;
      status_change_edge = e;
    end
  endtask

  // Longest delay of a path whose sample and coefficient both reach an
  // enabled antenna in the sample at the write pointer
  function automatic int contributing_delay(bank_t bank, logic [3:0] antennas, logic [7:0] paths);
    int longest;
    int address;
    int tap;
    longest = -1;
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (!paths[path] || bank.delay[path] >= samples.step_count || bank.delay[path] <= longest)
        continue;
      address = (samples.write_pointer - bank.delay[path] + HISTORY_DEPTH) % HISTORY_DEPTH;
      if (samples.history_i[address] == 0 && samples.history_q[address] == 0)
        continue;
      for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
        tap = path * NUM_ANTENNAS + antenna;
        if (antennas[antenna] && (bank.coef_i[tap] != 0 || bank.coef_q[tap] != 0))
          longest = bank.delay[path];
      end
    end
    return longest;
  endfunction

  // Times of the recent core edges, which place the first synchronizer
  // edge of each register transfer
  longint core_edge_ps [EDGE_RECORD];

  // The time passes through a variable, because the simulator drops its
  // fraction when $realtime stands in an integer expression.
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    edge_count++;
    core_edge_ps[edge_count % EDGE_RECORD] = time_ps();
    predict_edge(edge_count);
  end

  // ==========================================================================
  // Output checks, on the values that the next edge samples
  // ==========================================================================

  always @(negedge clk_core) begin
    longint     e;
    expectation item;
    bit         match [2];
    bit         any;
    output_t    hold;
    logic [3:0] certain;
    logic [3:0] possible;

    e = edge_count + 1;
    if (e >= check_from_edge) begin
      if ($isunknown(dac_valid))
        fail($sformatf("dac_valid unknown at edge %0d", e));
      if (expected.exists(e)) begin
        item = expected[e];
        expected.delete(e);
        if (dac_valid !== 1'b1) begin
          fail($sformatf("edge %0d: dac_valid low, expected the output of the sample at edge %0d",
                         e, item.sample_edge));
        end else begin
          any = 1'b0;
          for (int c = 0; c < 2; c++) begin
            match[c] = (c < item.fill.count) && item.fill.alive[c]
                       && dac_i === item.value[c].dac_i && dac_q === item.value[c].dac_q;
            any |= match[c];
          end
          if (!any) begin
            fail($sformatf("edge %0d (sample edge %0d, entry %0d): dac_i %h dac_q %h, expected %h %h",
                           e, item.sample_edge, item.fill.entry, dac_i, dac_q,
                           item.value[0].dac_i, item.value[0].dac_q));
          end else begin
            certain  = 4'hF;
            possible = 4'h0;
            for (int c = 0; c < item.fill.count; c++) begin
              item.fill.alive[c] = match[c];
              if (match[c]) begin
                certain  &= item.value[c].saturated;
                possible |= item.value[c].saturated;
              end
            end
            note_saturation(e, certain, possible);
            if (match[0] && item.longest > longest_delay) begin
              longest_delay    = item.longest;
              longest_delay_ns = real'(item.longest * SAMPLE_PERIOD) * core_period;
            end
            if (match[0] && item.longest > recent_longest)
              recent_longest = item.longest;
          end
        end
        count_output(e, item.taps);
        last_pulse_edge  = e;
        last_pulse_value.dac_i = dac_i;
        last_pulse_value.dac_q = dac_q;
      end else begin
        if (dac_valid !== 1'b0)
          fail($sformatf("edge %0d: dac_valid high with no sample due", e));
        if (e - last_pulse_edge <= SAMPLE_PERIOD)
          hold = last_pulse_value;
        else begin
          hold.dac_i = '0;
          hold.dac_q = '0;
        end
        if (dac_i !== hold.dac_i || dac_q !== hold.dac_q)
          fail($sformatf("edge %0d: dac data %h %h between pulses, expected %h %h (last pulse at %0d)",
                         e, dac_i, dac_q, hold.dac_i, hold.dac_q, last_pulse_edge));
      end
    end else begin
      expected.delete(e);
      last_pulse_edge = -100;
    end
  end

  // Latency from the sample's own edge, measured on every pulse
  function automatic void count_output(longint e, int taps);
    longint sample_edge;
    int     latency;
    if (taken_edges.size() == 0) begin
      fail($sformatf("edge %0d: output with no taken sample", e));
      return;
    end
    sample_edge = taken_edges.pop_front();
    latency     = int'(e - sample_edge);
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    output_count++;
    if (measure_window) begin
      if (window_first_edge < 0)
        window_first_edge = e;
      else if (verbose && e - window_last_edge != SAMPLE_PERIOD)
        $display("bench: %0d cycles between outputs at edge %0d", e - window_last_edge, e);
      window_last_edge = e;
      window_outputs++;
      if (taps == NUM_TAPS)
        window_full_taps++;
      if (taps > window_taps_max)
        window_taps_max = taps;
      window_taps += taps;
    end
  endfunction

  // ==========================================================================
  // Register-side checks
  // ==========================================================================

  int reg_edges_since_fall = 1000;

  always @(negedge rst_reg_n)
    reg_edges_since_fall = 0;

  always @(posedge clk_reg)
    if (reg_edges_since_fall < 1000)
      reg_edges_since_fall++;

  always @(negedge clk_reg)
    if (powered && (reg_edges_since_fall == 6 || (reg_edges_since_fall > 6 && rst_reg_n === 1'b0))
        && {reg_ack, reg_error, reg_rdata} !== 34'd0)
      fail($sformatf("register side %0d edges into its reset: reg_ack %b reg_error %b reg_rdata 0x%08h",
                     reg_edges_since_fall, reg_ack, reg_error, reg_rdata));

  int reg_low_cycles     = 0;
  int reg_release_cycles = 100;
  bit host_open          = 1'b0;
  bit powered            = 1'b0;
  bit ack_previous       = 1'b0;

  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_cycles++;
      reg_release_cycles = 0;
    end else begin
      if (reg_release_cycles < 100)
        reg_release_cycles++;
      if (reg_release_cycles > 3)
        reg_low_cycles = 0;
    end
    if (powered) begin
      if ($isunknown({reg_ack, reg_error}))
        fail("reg_ack or reg_error unknown after reset");
      if (reg_low_cycles >= 6 && reg_ack !== 1'b0)
        fail("reg_ack high while the register side is in reset");
      if (reg_ack === 1'b1 && !ack_previous && !host_open && !(reg_low_cycles >= 1 && reg_low_cycles <= 5))
        fail($sformatf("reg_ack raised with no transfer open (%0d register cycles in reset, %0d since release)",
                       reg_low_cycles, reg_release_cycles));
    end
    ack_previous = (reg_ack === 1'b1);
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // The power windows take their samples from a generator of their own, so
  // that the full and partial runs see the same input whatever the
  // simulator's random streams.
  function automatic int unsigned source_draw();
    if (!source_private)
      return $urandom;
    source_state = source_state ^ (source_state << 13);
    source_state = source_state ^ (source_state >> 17);
    source_state = source_state ^ (source_state << 5);
    return source_state;
  endfunction

  function automatic logic [11:0] random_sample();
    case (source_draw() % 16)
      0:       return 12'h7FF;
      1:       return 12'h800;
      2:       return 12'h801;
      default: return 12'(source_draw());
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (source_on) begin
      if (source_counter == 0) begin
        source_counter = source_spacing - 1;
        if (source_skip > 0) begin
          source_skip--;
          adc_valid = 1'b0;
        end else begin
          adc_valid        = 1'b1;
          source_emit_edge = edge_count + 1;
          if (planned_i.exists(source_emit_edge)) begin
            adc_i = 12'(planned_i[source_emit_edge]);
            adc_q = 12'(planned_q[source_emit_edge]);
            planned_i.delete(source_emit_edge);
            planned_q.delete(source_emit_edge);
          end else if (source_queue_i.size() > 0) begin
            adc_i = 12'(source_queue_i.pop_front());
            adc_q = 12'(source_queue_q.pop_front());
          end else if (source_zero) begin
            adc_i = '0;
            adc_q = '0;
          end else begin
            adc_i = random_sample();
            adc_q = random_sample();
          end
          if (source_private) begin
            source_checksum = source_checksum * 32'd31 + {8'd0, adc_i, adc_q};
            source_window_samples++;
          end
        end
      end else begin
        source_counter--;
        adc_valid = 1'b0;
        if (source_off_slot > 0 && source_counter == 3) begin
          source_off_slot--;
          adc_valid = 1'b1;
        end
        adc_i = 12'(source_draw());
        adc_q = 12'(source_draw());
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic start_source(int spacing = SAMPLE_PERIOD);
    @(negedge clk_core);
    source_spacing = spacing;
    source_counter = 0;
    source_on      = 1'b1;
  endtask

  // Restart in step with the slot counter of the running step
  task automatic resume_source();
    @(negedge clk_core);
    while (((edge_count + 1 - slot_origin) % SAMPLE_PERIOD) != 0)
      @(negedge clk_core);
    source_spacing = SAMPLE_PERIOD;
    source_counter = 0;
    source_on      = 1'b1;
  endtask

  task automatic stop_source();
    @(negedge clk_core);
    source_on = 1'b0;
    adc_valid = 1'b0;
  endtask

  // Strobe timed so that its rising edge is sampled in the next cycle
  task automatic strobe_hop(int high_cycles = 4);
    @(negedge clk_core);
    timebase_hop = 1'b1;
    repeat (high_cycles) @(negedge clk_core);
    timebase_hop = 1'b0;
  endtask

  // ==========================================================================
  // Register port host
  // ==========================================================================

  // One process performs every transfer, so that callers stay small
  bit          host_request         = 1'b0;
  bit          host_request_write   = 1'b0;
  bit          host_request_apply   = 1'b0;
  logic [11:0] host_request_address = '0;
  logic [31:0] host_request_data    = '0;
  logic [31:0] host_response_data   = '0;
  bit          host_response_error  = 1'b0;
  longint      host_ack_edge        = 0;
  longint      host_raise_edge      = 0;
  longint      host_raise_ps        = 0;
  longint      host_sync_edge       = 0;
  longint      host_transfers       = 0;
  bit          host_sync_exact      = 1'b0;

  initial begin
    int count;
    forever begin
      wait (host_request);
      @(negedge clk_reg);
      reg_addr  = host_request_address;
      reg_write = host_request_write;
      reg_wdata = host_request_data;
      reg_req         = 1'b1;
      host_open       = 1'b1;
      host_raise_edge = edge_count;
      host_raise_ps   = time_ps();
      count           = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge clk_reg);
        count++;
        if (count > REG_TIMEOUT) begin
          fail($sformatf("register %s 0x%03h: no reg_ack", host_request_write ? "write" : "read",
                         host_request_address));
          break;
        end
      end
      host_ack_edge       = edge_count;
      find_sync_edge();
      host_response_data  = reg_rdata;
      host_response_error = reg_error;
      reg_req             = 1'b0;
      count               = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_reg);
        count++;
        if (count > REG_TIMEOUT) begin
          fail($sformatf("register 0x%03h: reg_ack stuck high", host_request_address));
          break;
        end
      end
      host_open = 1'b0;
      reg_addr  = 12'($urandom);
      reg_wdata = $urandom;
      reg_write = 1'($urandom);
      if (host_request_write && host_response_data !== 32'd0)
        fail($sformatf("register write 0x%03h: reg_rdata 0x%08h, expected 0",
                       host_request_address, host_response_data));
      if (host_response_error && host_response_data !== 32'd0)
        fail($sformatf("register 0x%03h: reg_rdata 0x%08h with reg_error",
                       host_request_address, host_response_data));
      if (host_request_apply && host_request_write && !host_response_error)
        apply_write(host_request_address, host_request_data);
      if (core_served(host_raise_ps)) begin
        if (host_response_error !== access_fails(host_request_write, host_request_address))
          fail($sformatf("register %s 0x%03h: reg_error %0d, expected %0d from the register map",
                         host_request_write ? "write" : "read", host_request_address,
                         host_response_error, !host_response_error));
        access_errors.serve(host_request_write, host_request_address, host_request_data);
      end
      host_transfers++;
      host_request = 1'b0;
    end
  end

  // Pin edges of the core reset
  longint core_reset_fall_ps = -1;
  longint core_reset_rise_ps = -1;

  always @(negedge rst_core_n)
    core_reset_fall_ps = time_ps();

  always @(posedge rst_core_n)
    core_reset_rise_ps = time_ps();

  // A transfer raised at least six register cycles after the core reset pin
  // rose, with no fall since, is served by the core. Closer to the reset the
  // register side may still see the core in reset and refuse it.
  function automatic bit core_served(longint raise_ps);
    return rst_core_n === 1'b1 && core_reset_fall_ps < raise_ps
           && core_reset_rise_ps + longint'(6.0 * REG_PERIOD_NS * 1000.0) <= raise_ps;
  endfunction

  // First clk_core edge after the clk_reg edge that sampled reg_req, which
  // is the edge at which the first synchronizer stage sees the request level
  function automatic void find_sync_edge();
    longint step_ps;
    longint k;
    step_ps = host_raise_ps + longint'(REG_PERIOD_NS * 500.0);
    k       = edge_count;
    while (k > edge_count - EDGE_RECORD + 2 && k > 1 && core_edge_ps[(k - 1) % EDGE_RECORD] > step_ps)
      k--;
    host_sync_edge  = k;
    host_sync_exact = (core_edge_ps[(k - 1) % EDGE_RECORD] != step_ps);
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    host_request_write   = write;
    host_request_address = address;
    host_request_data    = data;
    host_request_apply   = 1'b0;
    host_request         = 1'b1;
    wait (!host_request);
    read_data = host_response_data;
    error     = host_response_error;
  endtask

  // Write with the outcome checked and the prediction updated
  task automatic write_register(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0);
    bit error;
    host_request_write   = 1'b1;
    host_request_address = address;
    host_request_data    = data;
    host_request_apply   = 1'b1;
    host_request         = 1'b1;
    wait (!host_request);
    error = host_response_error;
    if (error !== error_expected)
      fail($sformatf("register write 0x%03h: reg_error %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    bit error;
    reg_access(1'b0, address, 32'd0, data, error);
    if (error !== error_expected)
      fail($sformatf("register read 0x%03h: reg_error %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] data;
    read_register(address, data);
    expect_equal(data, wanted, what);
  endtask

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_CONTROL) begin
      if (data[1]) begin
        running = 1'b0;
      end else if (data[0]) begin
        running         = 1'b1;
        pointer         = 0;
        pending_fill    = make_fill(0, host_sync_edge + WRITE_EDGES + 3);
        ready_at        = host_ack_edge + STROBE_INTERVAL + 1;
        not_ready_until = 0;
      end
    end else if (address == ADDR_SCHEDULE_LAST) begin
      schedule_last = data[7:0];
    end else if (address == ADDR_ANTENNA_ENABLE) begin
      antenna_enable = data[3:0];
    end else if (address == ADDR_PATH_ENABLE) begin
      path_enable = data[7:0];
    end else if (address == ADDR_ERRORS) begin
      if (data[0])
        late_strobe_error = 1'b0;
      if (data[1])
        sample_error = 1'b0;
      note_saturation_clear(data[5:2], host_sync_edge, host_sync_exact);
    end else if (address == ADDR_CARRIER) begin
      carrier_table = data[0];
      retake_carrier(host_sync_edge + WRITE_EDGES, host_sync_exact);
    end else if (address[11:8] == 4'h4) begin
      schedule_table[address[7:0]] = data;
    end else if (address[11:8] == 4'h8) begin
      if (!address[0])
        staged_low = data;
      else
        path_table[address[7:1]] = {data, staged_low};
    end
  endfunction

  // The bench learns of a CARRIER write only at its reg_ack, and a swap
  // before that may already have begun the pending fill with the old table.
  // That fill is computed again when the write took effect by the fill's
  // edge E, and gets both tables when the write's edge is known only to one
  // cycle.
  function automatic void retake_carrier(longint effect_edge, bit exact);
    if (pending_fill.carrier == carrier_table || pending_fill.taken_at < effect_edge - 1)
      return;
    if (pending_fill.taken_at == effect_edge - 1 && exact)
      return;
    if (pending_fill.count != 1) begin
      fail($sformatf("bench: CARRIER write at edge %0d meets a fill with two outcomes", effect_edge));
      return;
    end
    if (pending_fill.taken_at >= effect_edge) begin
      pending_fill.carrier = carrier_table;
      pending_fill.bank[0] = fill_bank(pending_fill.word, path_table, carrier_table, DELAY_FRACTION);
    end else begin
      pending_fill.bank[1]  = fill_bank(pending_fill.word, path_table, carrier_table, DELAY_FRACTION);
      pending_fill.alive[1] = 1'b1;
      pending_fill.count    = 2;
    end
  endfunction

  task automatic write_path_word(int word, logic [63:0] value);
    write_register(ADDR_PATH_TABLE | 12'(word << 1), value[31:0]);
    write_register(ADDR_PATH_TABLE | 12'(word << 1) | 12'd1, value[63:32]);
  endtask

  // A field that the prediction changed during the read is not compared
  task automatic check_status(bit check_ready = 1'b1);
    logic [31:0] data;
    longint      start_edge;
    start_edge = edge_count;
    read_register(ADDR_STATUS, data);
    if (status_change_edge >= start_edge) begin
      expect_equal(data[0], running, "STATUS running");
      return;
    end
    expect_equal(data[0], running, "STATUS running");
    expect_equal(data[1], step_active, "STATUS step_active");
    if (check_ready && edge_count >= ready_at)
      expect_equal(data[2], 1, "STATUS bank_ready");
    if (check_ready && edge_count < not_ready_until)
      expect_equal(data[2], 0, "STATUS bank_ready");
    expect_equal(data[3], active_bank, "STATUS active_bank");
    expect_equal(data[15:8], pointer, "STATUS pointer");
    expect_equal({data[31:16], data[7:4]}, 0, "STATUS unused bits");
  endtask

  // The SATURATED bits may show any value that they held during the read
  task automatic read_errors(output logic [31:0] data, input string what = "ERRORS");
    read_register(ADDR_ERRORS, data);
    expect_equal({data[31:6], data[1:0]}, {25'd0, access_errors.flag, sample_error, late_strobe_error}, what);
    check_saturated(data[5:2], host_raise_edge + 1, host_ack_edge, what);
  endtask

  task automatic check_error_address(string what = "ERROR_ADDRESS");
    logic [31:0] data;
    read_register(ADDR_ERROR_ADDRESS, data);
    expect_equal(data, access_errors.error_address(), what);
  endtask

  // ACCESS_ERROR and ERROR_ADDRESS against the model and against the
  // outcome that the caller states
  task automatic expect_access_error(bit flag, logic [12:0] first, string what);
    logic [31:0] data;
    read_errors(data, {what, ": ERRORS"});
    expect_equal(data[ACCESS_ERROR_BIT], flag, {what, ": ACCESS_ERROR"});
    check_error_address({what, ": ERROR_ADDRESS"});
    expect_equal(access_errors.error_address(), flag ? {19'd0, first} : 32'd0,
                 {what, ": ERROR_ADDRESS of the model"});
  endtask

  task automatic check_errors(bit clear = 1'b1, string what = "ERRORS");
    logic [31:0] data;
    read_errors(data, what);
    if (clear && data != 0)
      write_register(ADDR_ERRORS, 32'h3F);
  endtask

  // ==========================================================================
  // Table contents
  // ==========================================================================

  // Delay word that gives a chosen phase on a channel, with a whole delay on top
  function automatic logic [31:0] delay_for_phase(int channel, int phase, int whole);
    /*verilator no_inline_task*/
    longint unsigned frequency;
    longint          offset;
    logic [31:0]     delay;
    frequency = carrier_word(channel);
    offset    = longint'((phase - carrier_phase(frequency, 32'(whole) << DELAY_FRACTION, DELAY_FRACTION)) & 16'hFFFF);
    offset    = ((offset << (DELAY_FRACTION + 10)) + longint'(frequency) - 1) / longint'(frequency);
    for (int step = -24; step <= 24; step++) begin
      delay = (32'(whole) << DELAY_FRACTION) + 32'(offset + step);
      if (carrier_phase(frequency, delay, DELAY_FRACTION) == phase)
        return delay;
    end
    $display("bench: no delay word for phase %0d", phase);
    return delay;
  endfunction

  function automatic logic [31:0] random_gain(int limit = GAIN_EXACT);
    /*verilator no_inline_task*/
    int gain_i;
    int gain_q;
    do begin
      gain_i = int'($urandom % (2 * limit + 1)) - limit;
      gain_q = int'($urandom % (2 * limit + 1)) - limit;
    end while (gain_i * gain_i + gain_q * gain_q > limit * limit);
    return {16'(gain_i), 16'(gain_q)};
  endfunction

  // One snapshot with the given delays and random gains in the exact range
  task automatic load_snapshot(int snapshot, int delays [8], int gain_limit = GAIN_EXACT);
    logic [31:0] delay_word;
    for (int path = 0; path < NUM_PATHS; path++)
      for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
        delay_word = (32'(delays[path]) << DELAY_FRACTION) | (32'($urandom) & FRACTION_MASK);
        if (antenna != 0)
          delay_word = delay_word + 32'($urandom % 32'h0004_0000);
        write_path_word(table_address(snapshot, path, antenna), {delay_word, random_gain(gain_limit)});
      end
  endtask

  function automatic logic [31:0] schedule_word(int channel, int snapshot, int length);
    /*verilator no_inline_task*/
    return {16'(length), 7'($urandom), 2'(snapshot), 7'(channel)};
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both(real length_ns = RESET_LENGTH_NS);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    core_cycles(RESET_RELEASE + 4);
    repeat (4) @(negedge clk_reg);
  endtask

  // ==========================================================================
  // Schedule start and swap-delay measurement
  // ==========================================================================

  task automatic wait_ready();
    while (edge_count < ready_at)
      @(negedge clk_core);
  endtask

  // Entry 0 must be a one-sample step. adc_valid is driven in every cycle across
  // the strobe, and the single output shows which cycle the new step took.
  task automatic measure_swap_delay();
    longint     strobe_edge;
    int         candidate_i [16];
    int         candidate_q [16];
    output_t    candidate [16];
    bank_t      bank;
    int         found;
    longint     pulse_edge;
    sample_model probe;

    bank  = pending_fill.bank[0];
    probe = new();
    for (int k = 0; k < 16; k++) begin
      candidate_i[k] = 1900 - 230 * k;
      candidate_q[k] = -1700 + 210 * k;
      probe.start_step();
      candidate[k] = probe.take(candidate_i[k], candidate_q[k], bank, antenna_enable, path_enable);
    end
    for (int k = 0; k < 16; k++)
      for (int j = 0; j < k; j++)
        if (candidate[k] == candidate[j])
          fail("bench: swap-delay probe outputs are not distinct");

    calibrating = 1'b1;
    @(negedge clk_core);
    timebase_hop = 1'b1;
    strobe_edge  = edge_count + 1;
    for (int k = 0; k < 16; k++) begin
      adc_valid = 1'b1;
      adc_i     = 12'(candidate_i[k]);
      adc_q     = 12'(candidate_q[k]);
      @(negedge clk_core);
      if (k == 3)
        timebase_hop = 1'b0;
    end
    adc_valid = 1'b0;
    check_from_edge = 1 << 30;
    found = -1;
    pulse_edge = -100;
    for (int wait_cycles = 0; wait_cycles < 60; wait_cycles++) begin
      @(negedge clk_core);
      if (dac_valid === 1'b1) begin
        pulse_edge = edge_count + 1;
        for (int k = 0; k < 16; k++)
          if (dac_i === candidate[k].dac_i && dac_q === candidate[k].dac_q)
            found = k;
        if (found < 0)
          fail($sformatf("swap probe: output %h %h matches no probe sample", dac_i, dac_q));
        else if (edge_count + 1 - (strobe_edge + found) != LATENCY)
          fail($sformatf("swap probe: output at edge %0d for the sample at edge %0d",
                         edge_count + 1, strobe_edge + found));
        else if (found == 0)
          fail("swap probe: the sample at the strobe edge used the new bank");
        break;
      end
    end
    core_cycles(30);
    calibrating = 1'b0;
    if (found < 0) begin
      fail("swap probe: no output");
      swap_delay = 0;
    end else begin
      swap_delay = (found > 0) ? found - 1 : 0;
      $display("bench: first new-step sample %0d cycles after the strobe edge", found);
      if (found < 2 || found > 3)
        fail($sformatf("swap probe: first new-step sample %0d cycles after the strobe edge, expected 2 or 3", found));
    end

    // the prediction took the sample after the strobe edge, so its history word is corrected
    samples.history_i[(samples.write_pointer + HISTORY_DEPTH - 1) % HISTORY_DEPTH] = candidate_i[found < 0 ? 0 : found];
    samples.history_q[(samples.write_pointer + HISTORY_DEPTH - 1) % HISTORY_DEPTH] = candidate_q[found < 0 ? 0 : found];
    if (found >= 0)
      note_saturation(pulse_edge, candidate[found].saturated, candidate[found].saturated);
    expected.delete();
    taken_edges.delete();
    last_pulse_edge = pulse_edge;
    last_pulse_value = candidate[found < 0 ? 0 : found];
    check_from_edge = edge_count + 1;
  endtask

  // Load entry 0 as a probe step, start, and measure the swap delay
  task automatic start_schedule(int last_entry);
    write_register(ADDR_SCHEDULE_LAST, 32'(last_entry));
    write_register(ADDR_CONTROL, 32'h1);
    wait_ready();
    if (swap_delay < 0 && schedule_table[0][31:16] == 16'd1)
      measure_swap_delay();
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================

  task automatic drain();
    core_cycles(LATENCY + 2 * SAMPLE_PERIOD + 4);
    if (expected.size() != 0)
      fail($sformatf("%0d expected outputs never seen", expected.size()));
  endtask

  task automatic finish_run();
    drain();

    // delays beyond the base's history
    if (longest_delay >= 256)
      $display("FIGURE path_delay_ns %0.1f", longest_delay_ns);
    if (error_count == 0) begin
      $display("bench: %0d outputs checked, %0d of them saturated, latency %0d to %0d cycles",
               output_count, saturated_outputs, latency_min, latency_max);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    #(3_000_000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (watchdog)");
    $error("bench failed");
    $finish;
  end

  // ==========================================================================
  // Common set-up
  // ==========================================================================

  int delays_short [8] = '{0, 1, 2, 3, 5, 8, 13, 15};
  int delays_mixed [8] = '{0, 255, 1, 2, 200, 0, 64, 7};

  task automatic power_up();
    rst_core_n   = 1'b0;
    rst_reg_n    = 1'b0;
    adc_valid    = 1'b0;
    adc_i        = '0;
    adc_q        = '0;
    timebase_hop = 1'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    #(100.0);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    core_cycles(RESET_RELEASE + 4);
    repeat (4) @(negedge clk_reg);
    powered = 1'b1;
  endtask

  // Raise the strobe so that the edge sampling it lies at a chosen slot
  task automatic strobe_at_slot(int slot, int high_cycles = 4);
    @(negedge clk_core);
    while (((edge_count + 1 - slot_origin) % SAMPLE_PERIOD) != slot)
      @(negedge clk_core);
    timebase_hop = 1'b1;
    repeat (high_cycles) @(negedge clk_core);
    timebase_hop = 1'b0;
  endtask

  // Back-to-back steps under sustained traffic, the strobe moving through the slots
  task automatic sustained_steps(int step_count, int extra_cycles = 0);
    for (int step = 0; step < step_count; step++) begin
      wait_ready();
      core_cycles(extra_cycles);
      strobe_at_slot(step % SAMPLE_PERIOD);
    end
  endtask

  task automatic wait_step_end();
    int count;
    count = 0;
    while ((step_active || swap_pending) && count < 20000) begin
      @(negedge clk_core);
      count++;
    end
    if (count >= 20000)
      fail($sformatf("bench: step did not end, %0d samples left, source %0d", remaining, source_on));
  endtask

  // ==========================================================================
  // Workload, partial and idle
  // ==========================================================================

  real power_from_ns;

  task automatic start_power_window();
    source_private        = 1'b1;
    source_state          = 32'h2545_F491;
    source_checksum       = 32'd0;
    source_window_samples = 0;
    power_from_ns         = $realtime;
  endtask

  task automatic print_power_window();
    $display("FIGURE power_from_ns %0.1f", power_from_ns);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    $display("bench: power window of %0d input samples, checksum %08h",
             source_window_samples, source_checksum);
    source_private = 1'b0;
  endtask

  // The full and partial runs load the same tables and schedule, drawn from
  // a seed that leaves out the run's name, and differ only in the enables.
  // The power runs read ERRORS without clearing it, because a clearing write
  // would add register traffic to their windows.
  task automatic test_workload(bit partial);
    int delays [8];

    void'($urandom(seed * 7919 + 1));
    for (int snapshot = 0; snapshot < NUM_SNAPSHOTS; snapshot++) begin
      for (int path = 0; path < NUM_PATHS; path++)
        delays[path] = (path == 0) ? 0 : int'($urandom % 16);
      load_snapshot(snapshot, delays);
    end
    write_register(ADDR_SCHEDULE, schedule_word($urandom % 128, 0, 1));
    for (int entry = 1; entry < 8; entry++)
      write_register(ADDR_SCHEDULE | 12'(entry),
                     schedule_word($urandom % 128, entry % NUM_SNAPSHOTS, 140));
    write_register(ADDR_ANTENNA_ENABLE, partial ? 32'h3 : 32'hF);
    write_register(ADDR_PATH_ENABLE, partial ? 32'h0F : 32'hFF);
    start_schedule(7);
    check_errors(1'b0);
    write_register(ADDR_SCHEDULE, schedule_word($urandom % 128, 0, 140));

    measure_swap = 1'b1;
    start_power_window();
    start_source();
    sustained_steps(1);
    core_cycles(100);
    measure_window = 1'b1;
    sustained_steps(15);
    wait_step_end();
    measure_window = 1'b0;
    stop_source();
    drain();
    check_status();
    check_errors(1'b0);

    if (!partial) begin
      $display("FIGURE cycles_per_sample %0.3f",
               real'(window_last_edge - window_first_edge) / real'(window_outputs - 1));
      $display("FIGURE taps_per_sample %0d", window_taps_max);
      $display("bench: %0d of %0d outputs with every tap in use, %0.2f taps per output on average",
               window_full_taps, window_outputs, real'(window_taps) / real'(window_outputs));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE swap_cycles %0d", swap_cycles_max);
    print_power_window();
  endtask

  task automatic test_idle();
    load_snapshot(0, delays_short);
    write_register(ADDR_SCHEDULE, schedule_word(40, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(77, 0, 16));
    start_schedule(1);
    start_source();
    wait_ready();
    strobe_at_slot(2);
    wait_step_end();
    drain();
    check_status();
    start_power_window();
    core_cycles(6000);
    stop_source();
    check_status();
    check_errors(1'b0);
    print_power_window();
  endtask

  // ==========================================================================
  // Delays and the pre-step zero rule
  // ==========================================================================

  // One path at a time, all at delay 0, with zero samples around one
  // impulse: each antenna's field carries the impulse through tap (p, a)
  // alone, and only at edge n+20 for the impulse taken at edge n.
  task automatic tap_latency();
    real         angle;
    int          gain_i;
    int          gain_q;
    int          impulse_i;
    int          impulse_q;
    longint      at_edge;
    bank_t       bank;
    int          tap;
    logic [11:0] wanted_i;
    logic [11:0] wanted_q;
    int          checked;

    for (int path = 0; path < NUM_PATHS; path++)
      for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
        angle  = real'($urandom % 3600) * 3.14159265358979 / 1800.0;
        gain_i = int'(15000.0 * $cos(angle));
        gain_q = int'(15000.0 * $sin(angle));
        write_path_word(table_address(3, path, antenna), {32'($urandom) & FRACTION_MASK, 16'(gain_i), 16'(gain_q)});
      end
    for (int entry = 0; entry < 8; entry++)
      write_register(ADDR_SCHEDULE | 12'(entry), schedule_word(11 * entry + 6, 3, 6));
    write_register(ADDR_SCHEDULE_LAST, 32'd7);
    write_register(ADDR_CONTROL, 32'h1);

    source_zero = 1'b1;
    start_source();
    checked = 0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      write_register(ADDR_PATH_ENABLE, 32'(1 << path));
      wait_ready();
      strobe_at_slot(path);
      wait_first_sample();
      bank      = step_fill.bank[0];
      impulse_i = 1200 + 100 * path;
      impulse_q = -700 - 50 * path;
      at_edge   = source_edge(2);
      plan_sample(at_edge, impulse_i, impulse_q);

      // the output before, at and after the impulse's edge
      wait_edge(at_edge + LATENCY - 2);
      if (dac_valid !== 1'b0 || dac_i !== 48'd0 || dac_q !== 48'd0)
        fail($sformatf("path %0d: edge %0d before the impulse's output: dac_valid %b, dac_i %h, dac_q %h",
                       path, at_edge + LATENCY - 1, dac_valid, dac_i, dac_q));
      @(negedge clk_core);
      if (dac_valid !== 1'b1)
        fail($sformatf("path %0d: dac_valid low at edge %0d, 20 edges after the impulse", path, at_edge + LATENCY));
      for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
        tap      = path * NUM_ANTENNAS + antenna;
        wanted_i = 12'(round_output(longint'(impulse_i) * bank.coef_i[tap] - longint'(impulse_q) * bank.coef_q[tap]));
        wanted_q = 12'(round_output(longint'(impulse_i) * bank.coef_q[tap] + longint'(impulse_q) * bank.coef_i[tap]));
        if ({wanted_i, wanted_q} == 24'd0)
          fail($sformatf("bench: tap %0d gives no output for its impulse", tap));
        if (dac_i[12*antenna +: 12] !== wanted_i || dac_q[12*antenna +: 12] !== wanted_q)
          fail($sformatf("path %0d antenna %0d: %h %h at edge %0d, 20 edges after the impulse, expected %h %h",
                         path, antenna, dac_i[12*antenna +: 12], dac_q[12*antenna +: 12], at_edge + LATENCY,
                         wanted_i, wanted_q));
        else
          checked++;
      end
      wait_edge(at_edge + LATENCY + SAMPLE_PERIOD - 1);
      if (dac_valid !== 1'b1 || dac_i !== 48'd0 || dac_q !== 48'd0)
        fail($sformatf("path %0d: output of the sample after the impulse, at edge %0d: dac_valid %b, dac_i %h, dac_q %h",
                       path, at_edge + LATENCY + SAMPLE_PERIOD, dac_valid, dac_i, dac_q));
      wait_step_end();
    end
    stop_source();
    source_zero = 1'b0;
    drain();
    write_register(ADDR_PATH_ENABLE, 32'hFF);
    $display("bench: impulse at 20 edges on %0d of %0d taps", checked, NUM_TAPS);
  endtask

  task automatic test_delays();
    int edge_delays [8] = '{0, 1, 2, 255, 254, 0, 128, 3};
    load_snapshot(0, edge_delays);
    load_snapshot(1, delays_mixed);
    write_register(ADDR_SCHEDULE,         schedule_word(0, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(127, 0, 300));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(64, 1, 6));
    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(5, 0, 40));
    write_register(ADDR_SCHEDULE | 12'd4, schedule_word(90, 1, 270));
    start_schedule(4);
    start_source();
    core_cycles(20);

    // delay 255 reaching back to the first sample of a long step
    wait_ready();
    strobe_at_slot(5);
    wait_step_end();

    // short steps right after, the zero rule at each step start
    for (int step = 0; step < 3; step++) begin
      wait_ready();
      strobe_at_slot(step);
    end
    wait_step_end();
    stop_source();
    drain();
    check_errors();

    tap_latency();
    check_errors();
    if (HISTORY_DEPTH > 256)
      deep_delays();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Delays beyond 255 samples
  // ==========================================================================

  // The longest delay that reached a checked output since the last call
  function automatic void expect_longest(int wanted, string what);
    if (recent_longest != wanted)
      fail($sformatf("bench: %s, longest delay checked %0d, expected %0d", what, recent_longest, wanted));
    recent_longest = -1;
  endfunction

  // From the output of the new step's first sample on
  task automatic watch_step();
    wait_first_sample();
    wait_edge(step_first_sample + LATENCY - 2);
    recent_longest = -1;
  endtask

  // Each copy holds two macros, the lower one for addresses below 256.
  // Steps longer than the history move the write pointer through both
  // halves of each copy, while paths on either side of 256 read across
  // the macro boundary at every pointer.
  task automatic deep_delays();
    int long_delays [8] = '{0, 255, 256, 257, 282, 300, 510, 511};
    int below [8]       = '{250, 1, 254, 3, 255, 64, 128, 7};
    int above [8]       = '{260, 1, 256, 3, 257, 64, 128, 7};
    int edge_delays [8] = '{511, 256, 300, 1, 255, 2, 257, 0};

    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    wait_ready();
    load_snapshot(0, long_delays);
    load_snapshot(1, below);
    load_snapshot(2, above);
    load_snapshot(3, edge_delays);
    write_register(ADDR_SCHEDULE,         schedule_word(3, 0, 1300));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(77, 3, 600));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(45, 1, 2000));
    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(46, 2, 2000));
    write_register(ADDR_SCHEDULE | 12'd4, schedule_word(47, 1, 400));
    write_register(ADDR_SCHEDULE_LAST, 32'd4);
    write_register(ADDR_CONTROL, 32'h1);
    start_source();

    // n saturates at 512, and delay 511 reads from the 512th sample on
    wait_ready();
    strobe_at_slot(2);
    watch_step();
    wait_step_end();
    drain();
    expect_longest(511, "step of 1,300 samples");

    // delays 300 and 511 read zero from the first sample of the next step,
    // with the history full of the last step's samples
    wait_ready();
    strobe_at_slot(5);
    watch_step();
    wait_step_end();
    drain();
    expect_longest(511, "step of 600 samples");

    // path 0 from 250 to 260 and back, paths 2 and 4 across 256, each hop
    // in mid-step
    wait_ready();
    strobe_at_slot(1);
    watch_step();
    core_cycles(330 * SAMPLE_PERIOD);
    expect_longest(255, "step below 256");
    wait_ready();
    strobe_at_slot(6);
    watch_step();
    core_cycles(330 * SAMPLE_PERIOD);
    expect_longest(260, "hop to above 256");
    wait_ready();
    strobe_at_slot(3);
    watch_step();
    wait_step_end();
    drain();
    expect_longest(255, "hop back below 256");
    write_register(ADDR_CONTROL, 32'h2);
    stop_source();
    drain();
    check_errors();
    $display("bench: delays up to %0d samples checked, %0.1f ns", longest_delay, longest_delay_ns);
  endtask

  // ==========================================================================
  // Swaps, short steps, late strobe, restart and enables
  // ==========================================================================

  task automatic test_swaps();
    logic [31:0] data;
    longint      strobe_edge;

    load_snapshot(0, delays_short);
    load_snapshot(1, delays_mixed);
    write_register(ADDR_SCHEDULE,         schedule_word(3, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(100, 1, 200));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(20, 0, 3));
    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(21, 1, 1));
    write_register(ADDR_SCHEDULE | 12'd4, schedule_word(22, 0, 0));
    write_register(ADDR_SCHEDULE | 12'd5, schedule_word(126, 1, 150));
    start_schedule(5);
    measure_swap = 1'b1;
    start_source();
    core_cycles(10);

    // back to back at the minimum interval, through every slot
    for (int step = 0; step < 8; step++) begin
      wait_ready();
      strobe_at_slot(step);
    end
    check_errors();

    // one strobe exactly 1,024 cycles after the last
    while (edge_count + 1 < ready_at)
      @(negedge clk_core);
    timebase_hop = 1'b1;
    repeat (4) @(negedge clk_core);
    timebase_hop = 1'b0;
    check_errors();

    // late strobe right after a swap
    wait_ready();
    strobe_at_slot(3);
    core_cycles(LATE_MARGIN / 2 - 4);
    strobe_hop(2);
    core_cycles(300);
    check_status(1'b0);
    check_errors();
    if (!late_strobe_error && error_count == 0)
      $display("bench: late strobe recorded and cleared");

    // enables written during the fill apply from the next swap
    wait_ready();
    strobe_at_slot(6);
    write_register(ADDR_ANTENNA_ENABLE, 32'h5);
    write_register(ADDR_PATH_ENABLE, 32'hA5);
    wait_ready();
    strobe_at_slot(1);
    core_cycles(600);
    write_register(ADDR_ANTENNA_ENABLE, 32'hE);
    write_register(ADDR_PATH_ENABLE, 32'h3C);
    wait_ready();
    strobe_at_slot(4);
    core_cycles(400);
    write_register(ADDR_ANTENNA_ENABLE, 32'hF);
    write_register(ADDR_PATH_ENABLE, 32'hFF);

    // a longer schedule written while running, above the pointer
    write_register(ADDR_SCHEDULE | 12'd6, schedule_word(60, 1, 20));
    write_register(ADDR_SCHEDULE_LAST, 32'd6);
    for (int step = 0; step < 4; step++) begin
      wait_ready();
      strobe_at_slot(step + 2);
    end

    // START during the fill that the swap began
    wait_ready();
    fork
      strobe_at_slot(0);
      begin
        @(posedge timebase_hop);
        write_register(ADDR_CONTROL, 32'h1);
      end
    join
    check_status(1'b0);
    wait_ready();
    check_status();
    strobe_at_slot(2);
    wait_ready();
    strobe_at_slot(7);

    // strobe ignored after STOP, the step runs to its end
    core_cycles(200);
    check_status();
    write_register(ADDR_CONTROL, 32'h3);
    check_status();
    wait_ready();
    core_cycles(100);
    strobe_hop();
    core_cycles(20);
    check_status();
    wait_step_end();
    stop_source();
    drain();
    check_status();
    check_errors();
    test_swap_races();
    carrier_changes();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE swap_cycles %0d", swap_cycles_max);
  endtask

  // ==========================================================================
  // Samples off their slot and missing
  // ==========================================================================

  task automatic test_samples();
    load_snapshot(0, delays_short);
    write_register(ADDR_SCHEDULE,         schedule_word(9, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(50, 0, 200));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(51, 0, 30));
    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(52, 0, 25));
    start_schedule(3);
    write_register(ADDR_SCHEDULE, schedule_word(53, 0, 35));

    // adc_valid in every cycle outside a step is ignored
    @(negedge clk_core);
    for (int k = 0; k < 200; k++) begin
      adc_valid = 1'b1;
      adc_i     = random_sample();
      adc_q     = random_sample();
      @(negedge clk_core);
    end
    adc_valid = 1'b0;
    check_errors();

    // one sample off its slot, then one missing
    start_source();
    wait_ready();
    strobe_at_slot(0);
    core_cycles(120);
    source_off_slot = 1;
    core_cycles(40);
    check_errors();
    source_skip = 1;
    core_cycles(40);
    check_errors();

    // the new step's first sample too soon after the old step's last
    wait_ready();
    strobe_at_slot(7);
    source_off_slot = 1;
    core_cycles(40);
    check_errors();
    wait_step_end();

    // the converter changes phase between steps
    stop_source();
    core_cycles(5);
    start_source();
    wait_ready();
    strobe_at_slot(3);
    core_cycles(50);

    // every cycle valid inside a step: the slot-0 ones are taken
    stop_source();
    @(negedge clk_core);
    for (int k = 0; k < 64; k++) begin
      adc_valid = 1'b1;
      adc_i     = random_sample();
      adc_q     = random_sample();
      @(negedge clk_core);
    end
    adc_valid = 1'b0;
    resume_source();
    wait_step_end();
    stop_source();
    drain();
    check_errors();

    // a step whose samples stop early stays active and keeps its count
    start_source();
    wait_ready();
    strobe_at_slot(6);
    core_cycles(100);
    stop_source();
    core_cycles(80);
    check_status();
    check_errors();
    resume_source();
    wait_step_end();
    stop_source();
    drain();
    check_status();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Rounding, saturation and CORDIC cases
  // ==========================================================================

  // Known answers from an independent computation of the same rules
  task automatic check_model_answers();
    int x;
    int y;
    expect_equal(carrier_word(0),   64'd1146279049, "model F(0)");
    expect_equal(carrier_word(127), 64'd1206885810, "model F(127)");
    expect_equal(carrier_phase(carrier_word(55), 32'h9A3B_7C11), 49009, "model phase, channel 55");
    expect_equal(carrier_phase(carrier_word(127), 32'hFFFF_FFFF), 59244, "model phase, channel 127");
    expect_equal(carrier_phase(carrier_word(0), 32'h0100_0000), 5301, "model phase, channel 0");
    if (DELAY_FRACTION != 24) begin
      expect_equal(carrier_phase(carrier_word(55), 32'h9A3B_7C11, DELAY_FRACTION), 32483, "model phase, 9.23, channel 55");
      expect_equal(carrier_phase(carrier_word(127), 32'hFFFF_FFFF, DELAY_FRACTION), 52952, "model phase, 9.23, channel 127");
      expect_equal(carrier_phase(carrier_word(0), 32'h0080_0000, DELAY_FRACTION), 5301, "model phase, 9.23, channel 0");
      expect_equal(carrier_phase(carrier_word(55, 1'b1), 32'h9A3B_7C11, DELAY_FRACTION), 35788, "model phase, 9.23, table 1");
      expect_equal(sample_delay(32'hFFFF_FFFF, DELAY_FRACTION), 511, "model sample delay, 9.23");
      expect_equal(sample_delay(32'h8080_0000, DELAY_FRACTION), 257, "model sample delay, 9.23, 257");
    end
    cordic_raw(12345, -6789, 40000, x, y);
    expect_equal({x, y}, {-32'sd8489, 32'sd21590}, "model CORDIC, quadrant 2");
    cordic_raw(-32768, -32768, 32768, x, y);
    expect_equal({x, y}, {32'sd53960, 32'sd53960}, "model CORDIC, full scale");
    cordic_raw(32767, 0, 16384, x, y);
    expect_equal({x, y}, {-32'sd3, -32'sd53958}, "model CORDIC, quarter turn");
    cordic_raw(-20000, 15000, 65535, x, y);
    expect_equal({x, y}, {-32'sd32938, 32'sd24697}, "model CORDIC, last phase");
    expect_equal(round_output(-64'sh14000), -2, "model rounding -2.5");
    expect_equal(round_output(64'sh1C000), 4, "model rounding 3.5");
    expect_equal(round_output(-64'sh1C000), -4, "model rounding -3.5");
    cordic_raw(19895, 0, 33, x, y);
    if (x <= 32767)
      fail($sformatf("model: gain 19895 at phase 33 gives %0d, expected above 32767", x));
    cordic_raw(-13624, -14494, 41293, x, y);
    if (x >= -32768 && x <= 32767 && y >= -32768 && y <= 32767)
      fail("model: gain (-13624, -14494) at phase 41293 does not saturate");
    expect_equal(round_output(64'sh4000), 0, "model rounding 0.5");
    expect_equal(round_output(64'shC000), 2, "model rounding 1.5");
    expect_equal(round_output(-64'sh4000), 0, "model rounding -0.5");
    expect_equal(round_output(-64'shC000), -2, "model rounding -1.5");
    expect_equal(round_output(64'sh4001), 1, "model rounding above 0.5");
    expect_equal(round_output(64'sh7FFFFFFF), 2047, "model saturation high");
    expect_equal(round_output(-64'sh80000000), -2048, "model saturation low");

    // exact gain range on the axes, every phase
    for (int axis = 0; axis < 4; axis++)
      for (int phase = 0; phase < 65536; phase++) begin
        int gain_i;
        int gain_q;
        gain_i = (axis == 0) ? GAIN_EXACT_AXIS : (axis == 1) ? -GAIN_EXACT_AXIS : 0;
        gain_q = (axis == 2) ? GAIN_EXACT_AXIS : (axis == 3) ? -GAIN_EXACT_AXIS : 0;
        cordic_raw(gain_i, gain_q, phase, x, y);
        if (x > 32767 || x < -32768 || y > 32767 || y < -32768)
          fail($sformatf("model: gain %0d %0d saturates at phase %0d", gain_i, gain_q, phase));
      end
  endtask

  // Samples that put the antenna-0 sum on a chosen remainder
  function automatic bit find_rounding_sample(bank_t bank, bit use_q, int remainder, bit odd,
                                              output int sample_i, output int sample_q);
    /*verilator no_inline_task*/
    longint sum;
    for (int attempt = 0; attempt < 400000; attempt++) begin
      sample_i = sign12(12'($urandom));
      sample_q = sign12(12'($urandom));
      if (use_q)
        sum = longint'(sample_i) * bank.coef_q[0] + longint'(sample_q) * bank.coef_i[0];
      else
        sum = longint'(sample_i) * bank.coef_i[0] - longint'(sample_q) * bank.coef_q[0];
      if ((sum & 64'h7FFF) == remainder && ((sum >>> 15) & 1) == odd)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_arith();
    int          phases [12] = '{0, 1, 16383, 16384, 16385, 32767, 32768, 32769, 49151, 49152, 65535, 33};
    int          gains  [10][2] = '{'{32767, 0}, '{-32768, 0}, '{0, 32767}, '{0, -32768},
                                    '{32767, 32767}, '{-32768, -32768}, '{32767, -32768},
                                    '{19894, 0}, '{19895, 0}, '{-13624, -14494}};
    int          channel;
    int          sample_i;
    int          sample_q;
    bank_t       bank;
    logic [31:0] word;
    int          remainders [4] = '{16'h4000, 16'h4000, 16'h3FFF, 16'h4001};
    int          ties;

    check_model_answers();

    // snapshot 0 with full-scale gains at quadrant boundaries, all delays 0
    channel = 37;
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      int phase;
      int gain;
      phase = phases[tap % 12];
      gain  = tap % 10;
      case (tap)
        0: begin phase = 0;     gain = 7; end
        1: begin phase = 33;    gain = 8; end
        2: begin phase = 33;    gain = 7; end
        3: begin phase = 41293; gain = 9; end
        default: ;
      endcase
      word = delay_for_phase(channel, phase, 0);
      write_path_word(table_address(0, tap >> 2, tap & 3),
                      {word, 16'(gains[gain][0]), 16'(gains[gain][1])});
    end

    // snapshot 1 with one path carrying the gain, so one sample sets the remainder
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      word = delay_for_phase(channel, int'($urandom % 65536), (tap >> 2) == 0 ? 0 : 3);
      write_path_word(table_address(1, tap >> 2, tap & 3),
                      {word, (tap >> 2) == 0 ? random_gain() : 32'd0});
    end

    write_register(ADDR_SCHEDULE,         schedule_word(channel, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(channel, 0, 120));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(channel, 1, 40));
    start_schedule(2);

    // full-scale samples into saturating sums
    for (int k = 0; k < 120; k++) begin
      case (k % 4)
        0: begin source_queue_i.push_back(2047);  source_queue_q.push_back(2047);  end
        1: begin source_queue_i.push_back(-2048); source_queue_q.push_back(-2048); end
        2: begin source_queue_i.push_back(-2048); source_queue_q.push_back(2047);  end
        default: begin
          source_queue_i.push_back(sign12(random_sample()));
          source_queue_q.push_back(sign12(random_sample()));
        end
      endcase
    end
    start_source();
    wait_ready();
    strobe_at_slot(0);
    wait_step_end();

    // ties and near-ties, on I and on Q
    bank = fill_bank(schedule_table[2], path_table, 1'b0, DELAY_FRACTION);
    ties = 0;
    for (int k = 0; k < 40; k++) begin
      if (find_rounding_sample(bank, k[3], remainders[k % 4], k % 4 == 1 || k[4], sample_i, sample_q)
          && remainders[k % 4] == 16'h4000)
        ties++;
      source_queue_i.push_back(sample_i);
      source_queue_q.push_back(sample_q);
    end
    if (ties < 8)
      fail($sformatf("bench: only %0d rounding ties found", ties));
    $display("bench: %0d samples on an exact rounding tie", ties);
    wait_ready();
    strobe_at_slot(1);
    wait_step_end();
    stop_source();
    drain();
    check_errors();
    carrier_phase_once();
    check_errors();
    carrier_phase_fast_grade();
    if (HISTORY_DEPTH > 256)
      carrier_phase_fast_grade(1'b1);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Saturation reports
  // ==========================================================================

  localparam int  SATURATION_CHANNEL = 29;
  localparam real PI                 = 3.14159265358979;

  bank_t direction_bank;
  bank_t boundary_bank;
  bank_t full_scale_bank;

  // Every word of the three snapshots has a delay of 0 or a phase of 0, so
  // that all coefficients are the CORDIC result at phase 0.
  task automatic load_saturation_tables();
    real         angle;
    logic [31:0] gain;
    logic [31:0] delay_one;
    logic [31:0] delay_two;
    logic [63:0] word;
    int          path;
    int          antenna;

    // snapshot 1: two paths on each antenna, turned by 22.5 degrees per antenna
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      path    = tap >> 2;
      antenna = tap & 3;
      angle   = real'(antenna) * PI / 8.0;
      gain    = (path < 2) ? {16'(int'(19000.0 * $cos(angle))), 16'(int'(19000.0 * $sin(angle)))} : 32'd0;
      write_path_word(table_address(1, path, antenna), {32'd0, gain});
    end

    // snapshot 2: real coefficients, alike on every antenna. The gains 11194
    // and 8707 give 18436 and 14340, so a sample of -2048 sums to exactly
    // -0x4004000, and the paths of delays 1 and 2 (27 and 41) trim the sum.
    delay_one = delay_for_phase(SATURATION_CHANNEL, 0, 1);
    delay_two = delay_for_phase(SATURATION_CHANNEL, 0, 2);
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      case (tap >> 2)
        0:       word = {32'd0, 16'd11194, 16'd0};
        1:       word = {32'd0, 16'd8707, 16'd0};
        2:       word = {delay_one, 16'd16, 16'd0};
        3:       word = {delay_two, 16'd25, 16'd0};
        default: word = 64'd0;
      endcase
      write_path_word(table_address(2, tap >> 2, tap & 3), word);
    end

    // snapshot 3: full-scale gains on antenna 1
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      path    = tap >> 2;
      antenna = tap & 3;
      if (antenna == 1)
        word = {32'd0, 16'h7FFF, 16'h7FFF};
      else if (antenna == 0)
        word = (path < 2) ? {32'd0, 16'd19000, 16'd0} : 64'd0;
      else
        word = (path == 0) ? {32'd0, 16'd2000, 16'(-1500)} : 64'd0;
      write_path_word(table_address(3, path, antenna), word);
    end
  endtask

  // Rounded I and Q of every antenna for one sample, in a bank whose paths
  // all have delay 0
  function automatic void sample_quotients(bank_t bank, int sample_i, int sample_q, output longint quotient [8]);
    longint sum_i;
    longint sum_q;
    int     tap;
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
      sum_i = 0;
      sum_q = 0;
      for (int path = 0; path < NUM_PATHS; path++) begin
        tap    = path * NUM_ANTENNAS + antenna;
        sum_i += longint'(sample_i) * bank.coef_i[tap] - longint'(sample_q) * bank.coef_q[tap];
        sum_q += longint'(sample_i) * bank.coef_q[tap] + longint'(sample_q) * bank.coef_i[tap];
      end
      quotient[2 * antenna]     = round_sum(sum_i);
      quotient[2 * antenna + 1] = round_sum(sum_q);
    end
  endfunction

  // A sample along the direction of one output (I or Q of one antenna, at
  // one sign) saturates it alone, because every other output lies at least
  // 22.5 degrees away in snapshot 1.
  function automatic bit find_saturating_sample(int antenna, bit use_q, bit negative,
                                                output int sample_i, output int sample_q);
    real    angle;
    real    radius;
    longint quotient [8];
    int     target;
    bit     alone;
    target = 2 * antenna + int'(use_q);
    for (int attempt = 0; attempt < 400; attempt++) begin
      radius   = 1075.0 + real'(attempt % 20) * 4.0;
      angle    = -real'(antenna) * PI / 8.0 + (use_q ? PI / 2.0 : 0.0) + (negative ? PI : 0.0)
               + real'(attempt / 20 - 10) * 0.003;
      sample_i = int'(radius * $cos(angle));
      sample_q = int'(radius * $sin(angle));
      sample_quotients(direction_bank, sample_i, sample_q, quotient);
      alone = negative ? (quotient[target] < -2048) : (quotient[target] > 2047);
      for (int k = 0; k < 8; k++)
        if (k != target && (quotient[k] > 2047 || quotient[k] < -2048))
          alone = 1'b0;
      if (alone)
        return 1'b1;
    end
    fail($sformatf("bench: no sample saturates antenna %0d %s alone", antenna, use_q ? "Q" : "I"));
    return 1'b0;
  endfunction

  // Model's SATURATED bits for one sample through a bank of delay-0 paths
  function automatic logic [3:0] saturation_of(bank_t bank, int sample_i, int sample_q, logic [3:0] antennas);
    sample_model probe;
    output_t     result;
    probe = new();
    probe.start_step();
    result = probe.take(sample_i, sample_q, bank, antennas, 8'hFF);
    return result.saturated;
  endfunction

  // Edge of a later sample of the running source
  function automatic longint source_edge(int ahead);
    return source_emit_edge + longint'(ahead) * SAMPLE_PERIOD;
  endfunction

  function automatic void plan_sample(longint at_edge, int sample_i, int sample_q);
    if (at_edge < edge_count + 2 || at_edge <= source_emit_edge
        || (at_edge - source_emit_edge) % SAMPLE_PERIOD != 0)
      fail($sformatf("bench: sample planned at edge %0d, which is not a later slot", at_edge));
    planned_i[at_edge] = sample_i;
    planned_q[at_edge] = sample_q;
  endfunction

  task automatic wait_edge(longint at_edge);
    while (edge_count < at_edge)
      @(negedge clk_core);
  endtask

  task automatic wait_first_sample();
    while (swap_pending || step_first_sample < 0)
      @(negedge clk_core);
  endtask

  task automatic expect_saturated(logic [3:0] wanted, string what);
    logic [31:0] data;
    read_errors(data, what);
    expect_equal(data[5:2], wanted, {what, ", SATURATED"});
  endtask

  // One sample for each output and sign, each cleared alone
  task automatic saturation_directions();
    int         sample_i;
    int         sample_q;
    longint     at_edge;
    logic [3:0] wanted;
    string      what;

    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++)
      for (int sense = 0; sense < 4; sense++) begin
        if (!find_saturating_sample(antenna, sense[1], sense[0], sample_i, sample_q))
          continue;
        wanted = 4'(1 << antenna);
        what   = $sformatf("antenna %0d %s", antenna, sense[1] ? "Q" : "I");
        if (sense[0])
          what = {what, " below -2048"};
        else
          what = {what, " above 2047"};
        expect_equal(saturation_of(direction_bank, sample_i, sample_q, 4'hF), wanted, {"model: ", what});
        at_edge = source_edge(2);
        plan_sample(at_edge, sample_i, sample_q);
        wait_edge(at_edge + LATENCY + 2);
        expect_saturated(wanted, what);
        write_register(ADDR_ERRORS, 32'(wanted) << 2);
        expect_saturated(4'h0, {what, ", cleared"});
      end
  endtask

  // All four set, then one bit cleared by a write while the others stay
  task automatic saturation_clear_alone();
    longint at_edge;
    expect_equal(saturation_of(direction_bank, 2047, -2048, 4'hF), 4'hF, "model: corner sample on every antenna");
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
      at_edge = source_edge(2);
      plan_sample(at_edge, 2047, -2048);
      wait_edge(at_edge + LATENCY + 2);
      expect_saturated(4'hF, "every antenna saturated");
      if (antenna == 0) begin
        write_register(ADDR_ERRORS, 32'hFFFF_FFC3);
        expect_saturated(4'hF, "after a write with bits 5:2 at zero");
      end
      write_register(ADDR_ERRORS, 32'h4 << antenna);
      expect_saturated(4'hF & ~(4'h1 << antenna), $sformatf("after clearing antenna %0d alone", antenna));
      write_register(ADDR_ERRORS, 32'h3C);
      expect_saturated(4'h0, "after clearing all four");
    end
  endtask

  // A clearing write placed by the write-timing rule so that it takes effect
  // at the edge that sets the bit (the bit stays set) or one edge after it
  // (the bit is cleared)
  task automatic saturation_at_clear(int antenna, bit later);
    int         sample_i;
    int         sample_q;
    logic [3:0] wanted;
    longint     period_ps;
    longint     offset_ps;
    longint     reg_period_ps;
    longint     sync_edge;
    longint     sample_edge;
    int         cycles;

    wanted = 4'(1 << antenna);
    void'(find_saturating_sample(antenna, 1'b0, 1'b0, sample_i, sample_q));
    expect_saturated(4'h0, "before the clearing write");
    repeat (3) @(negedge clk_reg);

    // reg_req rises at the clk_reg falling edge cycles periods from now
    reg_period_ps = longint'(REG_PERIOD_NS * 1000.0);
    period_ps     = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
    cycles        = 0;
    for (int k = 2; k < 40 && cycles == 0; k++) begin
      offset_ps   = time_ps() + longint'(k) * reg_period_ps + reg_period_ps / 2
                  - core_edge_ps[edge_count % EDGE_RECORD];
      sync_edge   = edge_count + offset_ps / period_ps + 1;
      sample_edge = sync_edge + WRITE_EDGES - LATENCY - longint'(later);
      if (offset_ps % period_ps > 10 && offset_ps % period_ps < period_ps - 10
          && sample_edge > source_emit_edge + SAMPLE_PERIOD
          && (sample_edge - source_emit_edge) % SAMPLE_PERIOD == 0)
        cycles = k;
    end
    if (cycles == 0) begin
      fail("bench: no register cycle places the clearing write");
      return;
    end
    plan_sample(sample_edge, sample_i, sample_q);
    repeat (cycles - 1) @(negedge clk_reg);
    write_register(ADDR_ERRORS, 32'(wanted) << 2);
    if (host_sync_edge != sync_edge || !host_sync_exact)
      fail($sformatf("bench: clearing write first seen at edge %0d, planned for %0d", host_sync_edge, sync_edge));
    $display("bench: clear of antenna %0d acts at edge %0d, saturation at edge %0d", antenna,
             sync_edge + WRITE_EDGES, sample_edge + LATENCY);
    if (later)
      expect_saturated(4'h0, $sformatf("antenna %0d saturated one edge before its clear takes effect", antenna));
    else
      expect_saturated(wanted, $sformatf("antenna %0d saturated at the edge at which its clear takes effect", antenna));
    write_register(ADDR_ERRORS, 32'h3C);
  endtask

  // Entry 2 ends on samples that saturate antenna 2, then entry 3 runs with
  // antenna 2 disabled while its combiner registers hold those sums.
  task automatic saturation_held();
    int     sample_i;
    int     sample_q;
    longint last_edge;

    void'(find_saturating_sample(2, 1'b0, 1'b0, sample_i, sample_q));
    wait_ready();
    strobe_at_slot(3);
    wait_first_sample();
    last_edge = step_first_sample + longint'(step_fill.length - 1) * SAMPLE_PERIOD;
    for (int k = 0; k < 3; k++)
      plan_sample(last_edge - k * SAMPLE_PERIOD, sample_i, sample_q);
    wait_step_end();
    drain();
    expect_saturated(4'b0100, "the last samples of a step");
    write_register(ADDR_ERRORS, 32'h10);
    expect_saturated(4'h0, "the last samples of a step, cleared");

    write_register(ADDR_ANTENNA_ENABLE, 32'hB);
    void'(find_saturating_sample(3, 1'b1, 1'b1, sample_i, sample_q));
    wait_ready();
    strobe_at_slot(5);
    wait_first_sample();
    plan_sample(source_edge(20), sample_i, sample_q);
    wait_step_end();
    drain();
    expect_saturated(4'b1000, "antenna 2 disabled after it saturated");
    write_register(ADDR_ERRORS, 32'h3C);
  endtask

  // Entry 4 with antenna 1 disabled, whose full-scale gains would saturate
  // on every sample
  task automatic saturation_full_scale();
    int         values [8][2] = '{'{2047, 2047}, '{-2048, 2047}, '{2047, -2048}, '{-2048, -2048},
                                  '{600, -700}, '{-1000, 0}, '{0, 1500}, '{-300, 200}};
    logic [3:0] wanted;
    logic [3:0] enabled_all;

    write_register(ADDR_ANTENNA_ENABLE, 32'hD);
    wait_ready();
    strobe_at_slot(0);
    wait_first_sample();
    wanted = 4'h0;
    for (int k = 0; k < 8; k++) begin
      enabled_all = saturation_of(full_scale_bank, values[k][0], values[k][1], 4'hF);
      if (!enabled_all[1])
        fail($sformatf("bench: sample %0d does not saturate antenna 1 when enabled", k));
      wanted |= saturation_of(full_scale_bank, values[k][0], values[k][1], 4'hD);
      plan_sample(source_edge(4 + 3 * k), values[k][0], values[k][1]);
    end
    if (wanted != 4'b0001)
      fail($sformatf("bench: full-scale samples saturate antennas %b, expected antenna 0 alone", wanted));
    wait_step_end();
    drain();
    expect_saturated(wanted, "antenna 1 disabled with full-scale gains");
    write_register(ADDR_ERRORS, 32'h3C);
    write_register(ADDR_ANTENNA_ENABLE, 32'hF);
  endtask

  // Samples of delays 0, 1 and 2 whose sum in snapshot 2 is exactly the target
  function automatic bit solve_boundary(longint target, longint main_coef, longint near_coef, longint far_coef,
                                        output int samples [3]);
    longint rest;
    longint trim;
    for (int offset = -2; offset <= 2; offset++) begin
      samples[0] = int'(target / main_coef) + offset;
      if (samples[0] < -2048 || samples[0] > 2047)
        continue;
      rest = target - longint'(samples[0]) * main_coef;
      for (int near = -700; near <= 700; near++) begin
        trim = rest - longint'(near) * near_coef;
        if (trim % far_coef == 0 && trim / far_coef >= -700 && trim / far_coef <= 700) begin
          samples[1] = near;
          samples[2] = int'(trim / far_coef);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The four sums of the rounding boundary, on I and on Q of all antennas
  task automatic saturation_boundaries();
    longint targets [4] = '{64'sh3FFBFFF, 64'sh3FFC000, -64'sh4004000, -64'sh4004001};
    longint main_coef;
    longint near_coef;
    longint far_coef;
    longint sum;
    int     samples [3];
    bit     saturates;
    bit     use_q;
    longint at_edge;
    string  what;

    main_coef = 0;
    near_coef = 0;
    far_coef  = 0;
    for (int tap = 0; tap < NUM_TAPS; tap++)
      if (boundary_bank.coef_q[tap] != 0 || boundary_bank.coef_i[tap] != boundary_bank.coef_i[tap & ~3])
        fail($sformatf("bench: boundary coefficient of tap %0d is not real or differs between antennas", tap));
    for (int path = 0; path < NUM_PATHS; path++)
      case (boundary_bank.delay[path])
        0:       main_coef += boundary_bank.coef_i[NUM_ANTENNAS * path];
        1:       near_coef += boundary_bank.coef_i[NUM_ANTENNAS * path];
        2:       far_coef  += boundary_bank.coef_i[NUM_ANTENNAS * path];
        default: fail($sformatf("bench: boundary path %0d has delay %0d", path, boundary_bank.delay[path]));
      endcase
    $display("bench: boundary coefficients %0d, %0d and %0d for delays 0, 1 and 2", main_coef, near_coef, far_coef);

    wait_ready();
    strobe_at_slot(6);
    wait_first_sample();
    core_cycles(40);
    for (int k = 0; k < 8; k++) begin
      use_q = (k >= 4);
      what  = $sformatf("%s sum %0d", use_q ? "Q" : "I", targets[k % 4]);
      if (!solve_boundary(targets[k % 4], main_coef, near_coef, far_coef, samples)) begin
        fail($sformatf("bench: no samples give the %s", what));
        continue;
      end
      sum = longint'(samples[0]) * main_coef + longint'(samples[1]) * near_coef + longint'(samples[2]) * far_coef;
      expect_equal(sum, targets[k % 4], "bench: boundary sum");
      saturates = output_saturates(sum);
      expect_equal(saturates, k % 2, {"model: saturation of the ", what});
      at_edge = source_edge(2);
      for (int d = 0; d < 3; d++)
        plan_sample(at_edge + longint'(2 - d) * SAMPLE_PERIOD, use_q ? 0 : samples[d], use_q ? samples[d] : 0);
      wait_edge(at_edge + 2 * SAMPLE_PERIOD + LATENCY + 2);
      expect_saturated(saturates ? 4'hF : 4'h0, what);
      if (saturates)
        write_register(ADDR_ERRORS, 32'h3C);
    end
  endtask

  // A strobe placed so that one planned sample is the last of the old step
  // (at the swap edge) or the first of the new one
  task automatic strobe_for_sample(longint sample_edge, bit first_new);
    longint strobe_edge;
    strobe_edge = sample_edge - swap_delay - (first_new ? 1 : 0);
    while (edge_count + 1 < strobe_edge)
      @(negedge clk_core);
    timebase_hop = 1'b1;
    @(negedge clk_core);
    if (!swap_pending || swap_edge != sample_edge + (first_new ? 0 : 1))
      fail($sformatf("bench: swap at edge %0d, planned for %0d", swap_edge, sample_edge + (first_new ? 0 : 1)));
    repeat (3) @(negedge clk_core);
    timebase_hop = 1'b0;
  endtask

  // Saturations in the samples on each side of two swaps that change the
  // antenna enables
  task automatic saturation_at_swaps();
    int     old_i;
    int     old_q;
    int     new_i;
    int     new_q;
    int     next_i;
    int     next_q;
    longint at_edge;

    // entry 6 with every antenna, then entry 7 with antennas 1 and 3: the
    // sample at the swap edge still has every antenna
    wait_ready();
    strobe_at_slot(2);
    wait_first_sample();
    write_register(ADDR_ANTENNA_ENABLE, 32'hA);
    void'(find_saturating_sample(0, 1'b0, 1'b0, old_i, old_q));
    void'(find_saturating_sample(2, 1'b0, 1'b0, new_i, new_q));
    void'(find_saturating_sample(1, 1'b0, 1'b1, next_i, next_q));
    wait_ready();
    at_edge = source_edge(4);
    plan_sample(at_edge, old_i, old_q);
    plan_sample(at_edge + SAMPLE_PERIOD, new_i, new_q);
    plan_sample(at_edge + 2 * SAMPLE_PERIOD, next_i, next_q);
    strobe_for_sample(at_edge, 1'b0);
    wait_edge(at_edge + 2 * SAMPLE_PERIOD + LATENCY + 2);
    expect_saturated(4'b0011, "the sample at a swap edge and the two after it");
    write_register(ADDR_ERRORS, 32'h3C);

    // entry 7, then entry 0 with antennas 0 and 2: the first sample after
    // the swap edge has the new enables
    write_register(ADDR_ANTENNA_ENABLE, 32'h5);
    void'(find_saturating_sample(3, 1'b1, 1'b0, next_i, next_q));
    wait_ready();
    at_edge = source_edge(4);
    plan_sample(at_edge - SAMPLE_PERIOD, old_i, old_q);
    plan_sample(at_edge, new_i, new_q);
    plan_sample(at_edge + SAMPLE_PERIOD, next_i, next_q);
    strobe_for_sample(at_edge, 1'b1);
    wait_edge(at_edge + SAMPLE_PERIOD + LATENCY + 2);
    expect_saturated(4'b0100, "the sample before a swap edge and the two after it");
    write_register(ADDR_ERRORS, 32'h3C);
  endtask

  // Saturating samples in flight when the core reset falls
  task automatic saturation_reset();
    for (int k = 2; k < 60; k++)
      plan_sample(source_edge(k), 2047, -2048);
    core_cycles(60);
    expect_saturated(4'b0101, "traffic before the core reset");
    core_cycles(3);
    rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    stop_source();
    rst_core_n = 1'b1;
    planned_i.delete();
    planned_q.delete();
    core_cycles(RESET_RELEASE + 40);
    repeat (6) @(negedge clk_reg);
    expect_saturated(4'h0, "after a core reset in mid-traffic");
    check_register(ADDR_ANTENNA_ENABLE, 32'hF, "ANTENNA_ENABLE after the core reset");
  endtask

  task automatic test_saturation();
    load_snapshot(0, delays_short);
    load_saturation_tables();
    write_register(ADDR_SCHEDULE,         schedule_word(SATURATION_CHANNEL, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(SATURATION_CHANNEL, 1, 8000));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(SATURATION_CHANNEL, 1, 40));
    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(SATURATION_CHANNEL, 1, 60));
    write_register(ADDR_SCHEDULE | 12'd4, schedule_word(SATURATION_CHANNEL, 3, 60));
    write_register(ADDR_SCHEDULE | 12'd5, schedule_word(SATURATION_CHANNEL, 2, 4000));
    write_register(ADDR_SCHEDULE | 12'd6, schedule_word(SATURATION_CHANNEL, 1, 4000));
    write_register(ADDR_SCHEDULE | 12'd7, schedule_word(SATURATION_CHANNEL, 1, 4000));
    start_schedule(7);
    check_errors();
    write_register(ADDR_SCHEDULE, schedule_word(SATURATION_CHANNEL, 1, 4000));
    direction_bank  = fill_bank(schedule_table[1], path_table, 1'b0, DELAY_FRACTION);
    boundary_bank   = fill_bank(schedule_table[5], path_table, 1'b0, DELAY_FRACTION);
    full_scale_bank = fill_bank(schedule_table[4], path_table, 1'b0, DELAY_FRACTION);

    // entry 1, samples at zero unless planned
    source_zero = 1'b1;
    start_source();
    wait_ready();
    strobe_at_slot(0);
    wait_first_sample();
    core_cycles(40);
    saturation_directions();
    saturation_clear_alone();
    for (int k = 0; k < 4; k++)
      saturation_at_clear(k < 2 ? 3 : 0, k[0]);

    saturation_held();
    saturation_full_scale();
    saturation_boundaries();
    saturation_at_swaps();
    saturation_reset();
    source_zero = 1'b0;
    drain();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Register map, errors and table access
  // ==========================================================================

  // Path-table reads placed by the write-timing rule, so that the edge W at
  // which a control write would take effect moves from E-7 to E+25 around a
  // swap at edge E. They cross the release wait and the first path-table
  // reads of the fill that the swap starts, and one of them is accepted in
  // the cycle just before the engine's first read. Each must return its own
  // word.
  task automatic table_reads_at_fill_start();
    longint      period_ps;
    longint      offset_ps;
    longint      reg_period_ps;
    longint      sync_edge;
    longint      strobe_edge;
    int          cycles;
    int          word;
    logic [31:0] data;

    for (int lead = -8; lead <= 24; lead++) begin
      wait_step_end();
      wait_ready();
      // snapshots 0 and 2, which this run has loaded, since an unloaded
      // word holds whatever the memory powered up with
      word = (37 * (lead + 8) + 5) % 64;
      if (word % 32 == 0)
        word++;
      if (word >= 32)
        word += 32;
      repeat (2) @(negedge clk_reg);
      reg_period_ps = longint'(REG_PERIOD_NS * 1000.0);
      period_ps     = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
      cycles        = 0;
      for (int k = 2; k < 40 && cycles == 0; k++) begin
        offset_ps   = time_ps() + longint'(k) * reg_period_ps + reg_period_ps / 2
                    - core_edge_ps[edge_count % EDGE_RECORD];
        sync_edge   = edge_count + offset_ps / period_ps + 1;
        strobe_edge = sync_edge + WRITE_EDGES - 19 + lead;
        if (offset_ps % period_ps > 10 && offset_ps % period_ps < period_ps - 10
            && strobe_edge > edge_count + 2)
          cycles = k;
      end
      if (cycles == 0) begin
        fail("bench: no register cycle places the path-table read");
        return;
      end
      fork
        begin
          repeat (cycles - 1) @(negedge clk_reg);
          read_register(ADDR_PATH_TABLE | 12'(word << 1) | 12'(lead & 1), data);
          expect_equal(data, (lead & 1) ? path_table[word][63:32] : path_table[word][31:0],
                       $sformatf("path-table read at W = E%s%0d", lead > 17 ? "-" : "+", lead > 17 ? lead - 17 : 17 - lead));
        end
        begin
          while (edge_count + 1 < strobe_edge)
            @(negedge clk_core);
          timebase_hop = 1'b1;
          core_cycles(4);
          timebase_hop = 1'b0;
        end
      join
      if (host_sync_edge != sync_edge || !host_sync_exact)
        fail($sformatf("bench: path-table read first seen at edge %0d, planned for %0d", host_sync_edge, sync_edge));
    end
  endtask

  // ==========================================================================
  // Failed accesses, ACCESS_ERROR and ERROR_ADDRESS
  // ==========================================================================

  logic [11:0] failing_addresses [9] = '{12'h007, 12'h03F, 12'h020, 12'h040, 12'h100, 12'h3FF,
                                         12'h900, 12'hC00, 12'hFFF};

  task automatic failed_access(bit write, logic [11:0] address);
    logic [31:0] data;
    if (write)
      write_register(address, $urandom, 1'b1);
    else
      read_register(address, data, 1'b1);
  endtask

  task automatic clear_access_error();
    write_register(ADDR_ERRORS, 32'(1 << ACCESS_ERROR_BIT));
  endtask

  // Each kind of failed access alone, the first of several kept, and the
  // writes to ERRORS that clear the flag or leave it
  task automatic access_error_capture();
    bit          write;
    logic [11:0] address;

    // every kind, captured with the flag clear
    expect_access_error(1'b0, '0, "reset value");
    for (int k = 0; k < 20; k++) begin
      write   = (k < 18) ? k[0] : 1'b1;
      address = (k < 18) ? failing_addresses[k >> 1] : (k == 18) ? ADDR_STATUS : ADDR_ERROR_ADDRESS;
      failed_access(write, address);
      expect_access_error(1'b1, {write, address}, $sformatf("%s 0x%03h", write ? "write" : "read", address));
      clear_access_error();
      expect_access_error(1'b0, '0, $sformatf("cleared after 0x%03h", address));
    end

    // the first failure kept over later ones
    failed_access(1'b0, 12'h100);
    failed_access(1'b1, 12'h007);
    failed_access(1'b1, ADDR_ERROR_ADDRESS);
    failed_access(1'b1, ADDR_STATUS);
    expect_access_error(1'b1, {1'b0, 12'h100}, "first of four failures, a read");
    clear_access_error();
    failed_access(1'b1, 12'hC00);
    failed_access(1'b0, 12'h03F);
    expect_access_error(1'b1, {1'b1, 12'hC00}, "first of two failures, a write");

    // writes with bit 6 clear leave the flag
    write_register(ADDR_ERRORS, 32'h0);
    expect_access_error(1'b1, {1'b1, 12'hC00}, "after ERRORS written with zero");
    write_register(ADDR_ERRORS, 32'hFFFF_FFBF);
    expect_access_error(1'b1, {1'b1, 12'hC00}, "after ERRORS written with every bit but 6");

    // zero after the clear until the next failure
    write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
    expect_access_error(1'b0, '0, "after ERRORS written with every bit");
    check_register(ADDR_SCHEDULE_LAST, schedule_last, "SCHEDULE_LAST with the flag clear");
    write_register(ADDR_SCHEDULE | 12'd9, $urandom);
    expect_access_error(1'b0, '0, "after accesses that end without error");

    // a write to ERROR_ADDRESS is itself captured, but only with the flag clear
    failed_access(1'b1, ADDR_ERROR_ADDRESS);
    expect_access_error(1'b1, {1'b1, ADDR_ERROR_ADDRESS}, "write to ERROR_ADDRESS with the flag clear");
    clear_access_error();
    failed_access(1'b0, 12'h900);
    failed_access(1'b1, ADDR_ERROR_ADDRESS);
    expect_access_error(1'b1, {1'b0, 12'h900}, "write to ERROR_ADDRESS with the flag set");
    clear_access_error();
    expect_access_error(1'b0, '0, "cleared at the end");
  endtask

  // Wait until a transfer requested now is first seen by the core in the
  // given sample slot. Transfers placed back to back meet only some of the
  // slots, because 32 register cycles are 360 core cycles.
  task automatic wait_reg_slot(int slot);
    longint period_ps;
    longint sample_ps;
    longint first_edge;
    for (int k = 0; k < 2 * SAMPLE_PERIOD; k++) begin
      @(negedge clk_reg);
      period_ps  = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
      sample_ps  = time_ps() + longint'(REG_PERIOD_NS * 1500.0);
      first_edge = edge_count + (sample_ps - core_edge_ps[edge_count % EDGE_RECORD]) / period_ps + 1;
      if ((first_edge - slot_origin) % SAMPLE_PERIOD == slot)
        return;
    end
  endtask

  // Steps from idle to idle, with the figures that the bench prints for them
  int step_figures [2][$];

  task automatic steps_with_figures(int run, bit traffic);
    int          saved_latency_max;
    int          saved_latency_min;
    longint      first_output;
    bit          steps_done;
    longint      first_transfer;
    int          failures;
    bit          slots_met [SAMPLE_PERIOD];
    string       swaps;
    logic [31:0] data;

    saved_latency_max = latency_max;
    saved_latency_min = latency_min;
    latency_max       = 0;
    latency_min       = 1 << 30;
    first_output      = output_count;
    window_first_edge = -1;
    window_last_edge  = -1;
    window_outputs    = 0;
    window_taps       = 0;
    window_full_taps  = 0;
    window_taps_max   = 0;
    swap_cycles_seen.delete();
    measure_swap      = 1'b1;
    measure_window    = 1'b1;
    steps_done        = 1'b0;
    first_transfer    = host_transfers;
    failures          = 0;
    foreach (slots_met[slot])
      slots_met[slot] = 1'b0;
    fork
      begin
        sustained_steps(4);
        wait_step_end();
        drain();
        steps_done = 1'b1;
      end

      // failed accesses placed in each sample slot in turn, with reads and
      // clears between them
      while (traffic && !steps_done) begin
        wait_reg_slot(failures % SAMPLE_PERIOD);
        case ((failures / SAMPLE_PERIOD) % 3)
          0: failed_access(1'b0, failing_addresses[failures % 9]);
          1: failed_access(1'b1, ADDR_ERROR_ADDRESS);
          default: failed_access(1'b1, failures[0] ? ADDR_STATUS : failing_addresses[failures % 9]);
        endcase
        // A swap during the transfer can move slot_origin past its first
        // edge. The source runs on without a gap, so the slots keep their
        // phase and the remainder is taken as positive.
        if (step_active && !first_pending)
          slots_met[((host_sync_edge - slot_origin) % SAMPLE_PERIOD + SAMPLE_PERIOD) % SAMPLE_PERIOD] = 1'b1;
        failures++;
        case (failures % 4)
          0: check_error_address("ERROR_ADDRESS during steps");
          1: read_errors(data, "ERRORS during steps");
          2: clear_access_error();
          default: ;
        endcase
      end
    join
    measure_swap   = 1'b0;
    measure_window = 1'b0;

    step_figures[run].delete();
    step_figures[run].push_back(int'(output_count - first_output));
    step_figures[run].push_back(latency_min);
    step_figures[run].push_back(latency_max);
    step_figures[run].push_back(int'((window_last_edge - window_first_edge) * 1000 / (window_outputs - 1)));
    step_figures[run].push_back(window_taps_max);
    foreach (swap_cycles_seen[k])
      step_figures[run].push_back(swap_cycles_seen[k]);
    swaps = "";
    foreach (swap_cycles_seen[k])
      swaps = {swaps, $sformatf(" %0d", swap_cycles_seen[k])};
    $display("bench: steps with %0d register transfers: %0d outputs, latency %0d to %0d, %0.3f cycles a sample, %0d taps, swaps of%s cycles",
             host_transfers - first_transfer, step_figures[run][0], latency_min, latency_max, real'(step_figures[run][3]) / 1000.0,
             window_taps_max, swaps);
    if (traffic)
      foreach (slots_met[slot])
        if (!slots_met[slot])
          fail($sformatf("bench: none of %0d failed accesses during the steps met sample slot %0d", failures, slot));
    if (latency_max < saved_latency_max)
      latency_max = saved_latency_max;
    if (latency_min > saved_latency_min)
      latency_min = saved_latency_min;
  endtask

  // Failed accesses and reads of ERROR_ADDRESS during a running schedule
  // move no output, latency or swap against the same steps without them
  task automatic access_errors_in_steps();
    write_register(ADDR_SCHEDULE,         schedule_word(30, 0, 140));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(31, 0, 140));
    write_register(ADDR_SCHEDULE_LAST, 32'd1);
    write_register(ADDR_CONTROL, 32'h1);

    // A first step aligns the slot count to the source, as for the later sets.
    start_source();
    sustained_steps(1);
    wait_step_end();
    drain();
    steps_with_figures(0, 1'b0);
    steps_with_figures(1, 1'b1);
    stop_source();
    write_register(ADDR_CONTROL, 32'h2);
    if (step_figures[0].size() != step_figures[1].size() || step_figures[0].size() < 8)
      fail($sformatf("steps with register traffic: %0d figures, %0d without", step_figures[1].size(), step_figures[0].size()));
    else
      foreach (step_figures[0][k])
        if (step_figures[1][k] != step_figures[0][k])
          fail($sformatf("steps with register traffic: figure %0d is %0d, %0d without", k, step_figures[1][k], step_figures[0][k]));
    clear_access_error();
    expect_access_error(1'b0, '0, "after the steps");
  endtask

  // The STATUS pointer through one wrap of 34 entries, so that bit 13 of
  // STATUS is read set
  task automatic status_pointer_wrap();
    for (int entry = 0; entry < 34; entry++)
      write_register(ADDR_SCHEDULE | 12'(entry), schedule_word(40 + entry, (entry % 2) * 2, 1));
    write_register(ADDR_SCHEDULE_LAST, 32'd33);
    write_register(ADDR_CONTROL, 32'h1);
    start_source();
    for (int swap = 1; swap <= 34; swap++) begin
      wait_ready();
      strobe_at_slot(swap % SAMPLE_PERIOD);
      core_cycles(30);
      check_status();
    end
    expect_equal(pointer, 0, "bench: pointer after the wrap");
    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    stop_source();
    drain();
    write_register(ADDR_SCHEDULE_LAST, 32'd0);
  endtask

  // A set flag cleared by the core reset, failed accesses refused in the
  // reset, accesses in the first cycles after it and failed accesses that
  // a core reset meets
  task automatic access_errors_at_core_reset();
    logic [31:0] data;
    logic [31:0] errors_data;
    logic [31:0] address_data;
    logic [11:0] address;
    bit          error;
    bit          acked;
    bit          served;
    realtime     reset_time;
    realtime     ack_time;
    realtime     fall_time;
    longint      rise_ps;
    longint      raise_ps;
    int          count;
    int          captured;
    real         length_ns;

    // the core reset clears a set flag
    failed_access(1'b1, 12'h0A5);
    expect_access_error(1'b1, {1'b1, 12'h0A5}, "before the core reset");
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);
    expect_access_error(1'b0, '0, "after the core reset");

    // failed accesses refused while the register side sees the core in reset
    length_ns = 400.0;
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    fall_time  = $realtime;
    rst_core_n = 1'b0;
    fork
      begin
        #(length_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (7) @(negedge clk_reg);
        count = 0;
        while ($realtime + REG_PERIOD_NS + 2.0 < fall_time + length_ns) begin
          case (count % 4)
            0: reg_access(1'b0, 12'h100, 32'd0, data, error);
            1: reg_access(1'b1, ADDR_ERROR_ADDRESS, $urandom, data, error);
            2: reg_access(1'b1, ADDR_STATUS, $urandom, data, error);
            default: reg_access(1'b1, 12'h03F, $urandom, data, error);
          endcase
          if (!error)
            fail($sformatf("failed access %0d made %0.1f ns into the core reset ended without reg_error",
                           count, $realtime - fall_time));
          count++;
        end
        if (count < 4)
          fail($sformatf("bench: only %0d failed accesses inside the core reset", count));
      end
    join
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);
    expect_access_error(1'b0, '0, "after failed accesses refused in the core reset");

    // a failed access in the first cycles after the reset is refused or
    // served, and ERROR_ADDRESS agrees with the flag either way
    captured = 0;
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_reg);
      #(real'($urandom % 9000) / 1000.0);
      rst_core_n = 1'b0;
      #(RESET_LENGTH_NS);
      rst_core_n = 1'b1;
      rise_ps    = time_ps();
      repeat (k) @(negedge clk_reg);
      address = 12'h040 + 12'(k);
      reg_access(1'b0, address, 32'd0, data, error);
      raise_ps = host_raise_ps;
      if (!error)
        fail($sformatf("read of 0x%03h %0.1f ns after the core reset ended without reg_error",
                       address, real'(raise_ps - rise_ps) / 1000.0));
      core_cycles(RESET_RELEASE + 8);
      repeat (6) @(negedge clk_reg);
      reg_access(1'b0, ADDR_ERRORS, 32'd0, errors_data, error);
      reg_access(1'b0, ADDR_ERROR_ADDRESS, 32'd0, address_data, error);
      served = errors_data[ACCESS_ERROR_BIT];
      captured += served;
      expect_equal(errors_data, 32'(served) << ACCESS_ERROR_BIT,
                   $sformatf("ERRORS after a failed access %0d cycles after the core reset", k));
      expect_equal(address_data, served ? 32'(address) : 32'd0,
                   $sformatf("ERROR_ADDRESS after a failed access %0d cycles after the core reset", k));
      if (!served && raise_ps >= rise_ps + longint'(5.0 * REG_PERIOD_NS * 1000.0))
        fail($sformatf("failed access made %0.1f ns after the core reset was not captured",
                       real'(raise_ps - rise_ps) / 1000.0));
      access_errors.flag  = served;
      access_errors.first = {1'b0, address};
      clear_access_error();
    end
    $display("bench: failed accesses in the first cycles after a core reset: %0d of 8 captured", captured);

    // a failed access met by a core reset in each cycle of its transfer
    for (int step = 0; step <= (transfer_cycles + 2) * 10; step += 4) begin
      address = (step % 8 == 0) ? ADDR_ERROR_ADDRESS : failing_addresses[(step / 8) % 9];
      transfer_with_core_reset(step % 8 == 0 || step % 3 == 0, address, $urandom,
                               real'(step) + real'($urandom % 4000) / 1000.0, acked, error, data,
                               reset_time, ack_time);
      if (acked && !error)
        fail($sformatf("failed access to 0x%03h met by a core reset %0d ns after reg_req ended without reg_error",
                       address, step));
      expect_access_error(1'b0, '0, $sformatf("after a failed access met by a core reset %0d ns after reg_req", step));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] table_copy [128];
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    int          race_entry;
    int          written [8];
    int          unmapped [12] = '{12'h008, 12'h007, 12'h03F, 12'h040, 12'h100, 12'h3FF,
                                   12'h500, 12'h7FF, 12'h900, 12'hA00, 12'hC00, 12'hFFF};

    // reset values
    check_register(ADDR_CONTROL,        32'h0,  "CONTROL");
    check_register(ADDR_SCHEDULE_LAST,  32'h0,  "SCHEDULE_LAST reset");
    check_register(ADDR_ANTENNA_ENABLE, 32'hF,  "ANTENNA_ENABLE reset");
    check_register(ADDR_PATH_ENABLE,    32'hFF, "PATH_ENABLE reset");
    check_register(ADDR_ERRORS,         32'h0,  "ERRORS reset");
    check_register(ADDR_ERROR_ADDRESS,  32'h0,  "ERROR_ADDRESS reset");
    check_register(ADDR_CARRIER,        32'h0,  "CARRIER reset");
    check_status();
    access_error_capture();

    // field widths
    write_register(ADDR_SCHEDULE_LAST,  32'hFFFF_FFFF);
    write_register(ADDR_ANTENNA_ENABLE, 32'hFFFF_FFFF);
    write_register(ADDR_PATH_ENABLE,    32'hFFFF_FFFF);
    check_register(ADDR_SCHEDULE_LAST,  32'hFF, "SCHEDULE_LAST width");
    check_register(ADDR_ANTENNA_ENABLE, 32'hF,  "ANTENNA_ENABLE width");
    check_register(ADDR_PATH_ENABLE,    32'hFF, "PATH_ENABLE width");
    write_register(ADDR_SCHEDULE_LAST,  32'h5A5A_5A00 | 32'h3C);
    write_register(ADDR_ANTENNA_ENABLE, 32'h0000_0006);
    write_register(ADDR_PATH_ENABLE,    32'h1234_5681);
    check_register(ADDR_SCHEDULE_LAST,  32'h3C, "SCHEDULE_LAST");
    check_register(ADDR_ANTENNA_ENABLE, 32'h6,  "ANTENNA_ENABLE");
    check_register(ADDR_PATH_ENABLE,    32'h81, "PATH_ENABLE");

    // status write and unmapped addresses, with no effect
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    for (int k = 0; k < 12; k++) begin
      read_register(12'(unmapped[k]), data, 1'b1);
      write_register(12'(unmapped[k]), $urandom, 1'b1);
    end
    check_register(ADDR_SCHEDULE_LAST,  32'h3C, "SCHEDULE_LAST after errors");
    check_register(ADDR_PATH_ENABLE,    32'h81, "PATH_ENABLE after errors");
    expect_access_error(1'b1, {1'b1, ADDR_STATUS}, "first of 25 failures");
    clear_access_error();
    write_register(ADDR_ANTENNA_ENABLE, 32'hF);
    write_register(ADDR_PATH_ENABLE,    32'hFF);
    write_register(ADDR_SCHEDULE_LAST,  32'h0);

    // hop schedule, every bit stored
    for (int k = 0; k < 8; k++) begin
      written[k] = (k == 0) ? 255 : (k == 1) ? 128 : 8 + int'($urandom % 100);
      write_register(ADDR_SCHEDULE | 12'(written[k]), $urandom);
    end
    for (int k = 0; k < 8; k++)
      check_register(ADDR_SCHEDULE | 12'(written[k]), schedule_table[written[k]],
                     $sformatf("SCHEDULE[%0d]", written[k]));

    // path-table halves
    load_snapshot(0, delays_short);
    load_snapshot(2, delays_mixed);
    old_word = path_table[70];
    write_register(ADDR_PATH_TABLE | 12'(70 << 1), 32'hCAFE_F00D);
    check_register(ADDR_PATH_TABLE | 12'(70 << 1),         old_word[31:0],  "path low before commit");
    check_register(ADDR_PATH_TABLE | 12'(70 << 1) | 12'd1, old_word[63:32], "path high before commit");
    write_register(ADDR_PATH_TABLE | 12'(71 << 1) | 12'd1, 32'h1357_9BDF);
    check_register(ADDR_PATH_TABLE | 12'(71 << 1),         32'hCAFE_F00D,   "path low committed");
    check_register(ADDR_PATH_TABLE | 12'(71 << 1) | 12'd1, 32'h1357_9BDF,   "path high committed");
    check_register(ADDR_PATH_TABLE | 12'(70 << 1),         old_word[31:0],  "other word untouched");
    for (int k = 0; k < 6; k++) begin
      int word;
      word = int'($urandom % 32) + (k[1] ? 64 : 0);
      check_register(ADDR_PATH_TABLE | 12'(word << 1) | 12'(k & 1),
                     k[0] ? path_table[word][63:32] : path_table[word][31:0], "path word");
    end
    load_snapshot(2, delays_mixed);

    // a path-table write that meets a fill
    write_register(ADDR_SCHEDULE,         schedule_word(11, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(12, 2, 100));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(13, 0, 50));
    start_schedule(2);
    start_source();
    wait_ready();
    table_copy = path_table;
    new_word   = {path_table[table_address(2, 5, 1)][63:32] + 32'h0080_0000, random_gain()};
    table_copy[table_address(2, 5, 1)] = new_word;
    fork
      strobe_at_slot(2);
      begin
        repeat (2) @(negedge clk_reg);
        write_register(ADDR_PATH_TABLE | 12'(table_address(2, 5, 1) << 1), new_word[31:0]);
        write_register(ADDR_PATH_TABLE | 12'(table_address(2, 5, 1) << 1) | 12'd1, new_word[63:32]);
      end
    join
    add_alternative(pending_fill, pending_fill.word, table_copy);
    $display("bench: path-table write during a fill, entry %0d", pending_fill.entry);

    // a hop-schedule write that meets the sequencer's read of that entry
    wait_ready();
    race_entry = (pointer + 1) % (int'(schedule_last) + 1);
    old_entry  = schedule_table[race_entry];
    new_entry  = {old_entry[31:16], 7'd0, (old_entry[8:7] == 2'd2) ? 2'd0 : 2'd2, 7'd99};
    fork
      strobe_at_slot(5);
      begin
        @(posedge timebase_hop);
        write_register(ADDR_SCHEDULE | 12'(race_entry), new_entry);
      end
    join
    if (pending_fill.entry == race_entry) begin
      pending_fill.word = old_entry;
      add_alternative(pending_fill, new_entry, path_table);
    end else begin
      fail("bench: the schedule write did not meet the entry it aimed at");
    end
    check_register(ADDR_SCHEDULE | 12'(race_entry), new_entry, "schedule entry after the race");

    // path-table reads during a fill, which must still end in time
    wait_ready();
    strobe_at_slot(4);
    for (int k = 0; k < 12; k++) begin
      int word;
      word = int'($urandom % 32) + (k[0] ? 64 : 0);
      check_register(ADDR_PATH_TABLE | 12'(word << 1) | 12'(k[1]),
                     k[1] ? path_table[word][63:32] : path_table[word][31:0], "path word during a fill");
    end
    while (edge_count + 1 < ready_at)
      @(negedge clk_core);
    timebase_hop = 1'b1;
    repeat (4) @(negedge clk_core);
    timebase_hop = 1'b0;

    table_reads_at_fill_start();

    // late strobe and sample error, cleared one at a time
    while (pending_fill.length < 50) begin
      wait_ready();
      strobe_at_slot(0);
    end
    wait_ready();
    strobe_at_slot(3);
    core_cycles(20);
    strobe_hop(2);
    core_cycles(60);
    source_off_slot = 1;
    core_cycles(40);
    expect_equal({sample_error, late_strobe_error}, 2'b11, "bench: predicted errors");
    check_errors(1'b0, "ERRORS both set");

    // ACCESS_ERROR cleared and set beside the other bits
    failed_access(1'b0, 12'h900);
    expect_access_error(1'b1, {1'b0, 12'h900}, "with LATE_STROBE and SAMPLE_ERROR set");
    clear_access_error();
    check_errors(1'b0, "ERRORS after clearing ACCESS_ERROR alone");
    expect_equal({sample_error, late_strobe_error}, 2'b11, "bench: errors kept by the ACCESS_ERROR clear");
    failed_access(1'b1, ADDR_ERROR_ADDRESS);
    expect_access_error(1'b1, {1'b1, ADDR_ERROR_ADDRESS}, "with LATE_STROBE and SAMPLE_ERROR set again");

    write_register(ADDR_ERRORS, 32'h1);
    check_errors(1'b0, "ERRORS after clearing LATE_STROBE");
    write_register(ADDR_ERRORS, 32'h2);
    check_errors(1'b0, "ERRORS after clearing SAMPLE_ERROR");
    write_register(ADDR_ERRORS, 32'h3C);
    expect_access_error(1'b1, {1'b1, ADDR_ERROR_ADDRESS}, "after clearing bits 0 to 5");
    clear_access_error();
    errors_clear_race();
    check_status();

    access_errors_in_steps();
    status_pointer_wrap();
    access_errors_at_core_reset();
    check_status();
    carrier_register();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE swap_cycles %0d", swap_cycles_max);
  endtask

  // ==========================================================================
  // CARRIER register
  // ==========================================================================

  // Addresses that differ from CARRIER in one bit, and its neighbours
  logic [11:0] carrier_neighbours [8] = '{12'h00F, 12'h011, 12'h030, 12'h050, 12'h090, 12'h110,
                                         12'h210, 12'hC10};

  // Both tables must give different banks for the fill, or a case that
  // shows which table the fill took would show nothing
  function automatic void expect_tables_differ(fill_record fill, string what);
    bank_t other;
    bit    same;
    other = fill_bank(fill.word, path_table, !fill.carrier, DELAY_FRACTION);
    same  = 1'b1;
    for (int tap = 0; tap < NUM_TAPS; tap++)
      if (other.coef_i[tap] != fill.bank[0].coef_i[tap] || other.coef_q[tap] != fill.bank[0].coef_q[tap])
        same = 1'b0;
    if (same)
      fail($sformatf("bench: %s, entry %0d gives the same bank from both carrier tables", what, fill.entry));
  endfunction

  // One hop from START to the end of its step, with the fill's table checked
  task automatic carrier_hop(bit wanted, string what);
    write_register(ADDR_SCHEDULE,         schedule_word(95, 2, 60));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(96, 0, 60));
    write_register(ADDR_SCHEDULE_LAST, 32'd1);
    write_register(ADDR_CONTROL, 32'h1);
    expect_equal(pending_fill.carrier, wanted, {"bench: table of the fill ", what});
    expect_tables_differ(pending_fill, what);
    start_source();
    wait_ready();
    strobe_at_slot(5);
    wait_step_end();
    write_register(ADDR_CONTROL, 32'h2);
    stop_source();
    drain();
  endtask

  task automatic carrier_register();
    logic [31:0] data;

    // width, unused bits and read-back
    check_register(ADDR_CARRIER, 32'h0, "CARRIER before its first write");
    write_register(ADDR_CARRIER, 32'hFFFF_FFFF);
    check_register(ADDR_CARRIER, 32'h1, "CARRIER width");
    write_register(ADDR_CARRIER, 32'hFFFF_FFFE);
    check_register(ADDR_CARRIER, 32'h0, "CARRIER with bit 0 clear");
    write_register(ADDR_CARRIER, 32'h8000_0001);
    check_register(ADDR_CARRIER, 32'h1, "CARRIER TABLE set");
    check_register(ADDR_SCHEDULE_LAST,  32'(schedule_last),  "SCHEDULE_LAST beside CARRIER");
    check_register(ADDR_ANTENNA_ENABLE, 32'(antenna_enable), "ANTENNA_ENABLE beside CARRIER");
    check_register(ADDR_PATH_ENABLE,    32'(path_enable),    "PATH_ENABLE beside CARRIER");
    check_status();
    expect_access_error(1'b0, '0, "after CARRIER accesses");

    // the addresses around it stay unmapped
    foreach (carrier_neighbours[k]) begin
      failed_access(k[0], carrier_neighbours[k]);
      expect_access_error(1'b1, {k[0], carrier_neighbours[k]},
                          $sformatf("%s 0x%03h beside CARRIER", k[0] ? "write" : "read", carrier_neighbours[k]));
      clear_access_error();
    end
    check_register(ADDR_CARRIER, 32'h1, "CARRIER after accesses to its neighbours");

    // a fill at each table, kept over the register reset
    carrier_hop(1'b1, "at TABLE 1");
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    rst_reg_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_reg_n = 1'b1;
    repeat (6) @(negedge clk_reg);
    check_register(ADDR_CARRIER, 32'h1, "CARRIER kept over the register reset");
    carrier_hop(1'b1, "after the register reset");

    // cleared by the core reset
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);
    check_register(ADDR_CARRIER, 32'h0, "CARRIER after the core reset");
    carrier_hop(1'b0, "after the core reset");
    read_register(ADDR_CARRIER, data);
    expect_equal(data, 32'h0, "CARRIER at the end");
    check_errors();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Transfer with a reset asserted a number of register cycles after reg_req rises
  int transfer_cycles   = 12;
  int transfers_served  = 0;
  int transfers_failed  = 0;
  int transfers_dropped = 0;

  task automatic measure_transfer();
    int          count;
    logic [31:0] data;
    @(negedge clk_reg);
    reg_addr  = ADDR_SCHEDULE_LAST;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    host_open = 1'b1;
    count     = 0;
    while (reg_ack !== 1'b1 && count < REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && count < REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    host_open       = 1'b0;
    transfer_cycles = count;
    $display("bench: a register transfer takes %0d register cycles", count);
  endtask

  // Setup for traffic with a fill pending
  task automatic reset_traffic_setup();
    load_snapshot(0, delays_short);
    write_register(ADDR_SCHEDULE,         schedule_word(17, 0, 1));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(18, 0, 300));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(19, 0, 300));
    write_register(ADDR_SCHEDULE | 12'd3, 32'h0);
    start_schedule(2);
    write_register(ADDR_SCHEDULE, schedule_word(16, 0, 300));
  endtask

  task automatic run_some_traffic();
    write_register(ADDR_SCHEDULE_LAST, 32'd2);
    write_register(ADDR_CONTROL, 32'h1);
    start_source();
    wait_ready();
    strobe_at_slot($urandom % 8);
    core_cycles(300);
  endtask

  // Register transfer hit by a reset, on schedule entry 3
  task automatic transfer_under_reset(bit core, bit reg_side, int cycle, bit write);
    logic [31:0] new_entry;
    logic [31:0] data;
    bit          acked;
    bit          error;
    realtime     reset_time;
    realtime     ack_time;
    int          count;

    new_entry = $urandom;
    @(negedge clk_reg);
    reg_addr  = ADDR_SCHEDULE | 12'd3;
    reg_write = write;
    reg_wdata = new_entry;
    reg_req   = 1'b1;
    host_open = 1'b1;
    acked     = 1'b0;
    count     = 0;
    reset_time = 0;
    ack_time   = 0;
    fork
      begin
        repeat (cycle) @(negedge clk_reg);
        #(real'($urandom % 4000) / 1000.0);
        reset_time = $realtime;
        if (core)
          rst_core_n = 1'b0;
        if (reg_side)
          rst_reg_n = 1'b0;
        #(RESET_LENGTH_NS);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
      end
      begin
        while (count < REG_TIMEOUT) begin
          @(negedge clk_reg);
          count++;
          if (reg_side && !rst_reg_n && !acked) begin
            reg_req   = 1'b0;
            host_open = 1'b0;
            break;
          end
          if (!acked && reg_ack === 1'b1) begin
            acked    = 1'b1;
            ack_time = $realtime;
            data     = reg_rdata;
            error    = reg_error;
            reg_req  = 1'b0;
          end
          if (acked && reg_ack === 1'b0)
            break;
        end
        host_open = 1'b0;
      end
    join

    // outcome
    if (!acked)
      transfers_dropped++;
    else if (error)
      transfers_failed++;
    else
      transfers_served++;
    if (!reg_side && !acked)
      fail($sformatf("transfer hit by the core reset at cycle %0d never ended", cycle));
    if (acked && core && !reg_side && ack_time > reset_time + 5.0 * REG_PERIOD_NS && !error)
      fail($sformatf("transfer hit by the core reset at cycle %0d ended without reg_error", cycle));
    if (acked && !error && !write)
      expect_equal(data, schedule_table[3], "read under reset");
    if (acked && reset_time > 0 && ack_time < reset_time && error)
      fail($sformatf("transfer that ended before the reset at cycle %0d gave reg_error", cycle));

    // settle, then the written location holds the old or the new word
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);
    read_register(ADDR_SCHEDULE | 12'd3, data);
    if (data !== schedule_table[3] && !(write && data === new_entry))
      fail($sformatf("schedule entry after a reset at cycle %0d: 0x%08h, expected 0x%08h or 0x%08h",
                     cycle, data, schedule_table[3], new_entry));
    write_register(ADDR_SCHEDULE | 12'd3, $urandom);
  endtask

  // An access in the first register cycle after the reset ends
  task automatic access_after_reset(bit core, bit reg_side);
    logic [31:0] data;
    logic [31:0] entry;
    bit          error;
    realtime     release_time;
    entry = $urandom;
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    if (core)
      rst_core_n = 1'b0;
    if (reg_side)
      rst_reg_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n   = 1'b1;
    rst_reg_n    = 1'b1;
    release_time = $realtime;
    reg_access(1'b1, ADDR_SCHEDULE | 12'd3, entry, data, error);
    if (reg_side && !core && error)
      fail("write in the first cycle after the register reset gave reg_error");
    if (!error)
      schedule_table[3] = entry;
    reg_access(1'b0, ADDR_SCHEDULE | 12'd3, 32'd0, data, error);
    if (error && !core)
      fail("read right after the register reset gave reg_error");
    if (!error)
      expect_equal(data, schedule_table[3], "schedule entry written right after the reset");
    while ($realtime < release_time + 5.0 * REG_PERIOD_NS)
      @(negedge clk_reg);
    check_register(ADDR_SCHEDULE | 12'd3, schedule_table[3], "schedule entry after the reset");
  endtask

  // A request that the host holds through the register reset is served afterwards
  task automatic held_through_reset(bit core);
    logic [31:0] new_entry;
    logic [31:0] data;
    bit          error;
    int          count;
    new_entry = $urandom;
    @(negedge clk_reg);
    reg_addr  = ADDR_SCHEDULE | 12'd3;
    reg_write = 1'b1;
    reg_wdata = new_entry;
    reg_req   = 1'b1;
    host_open = 1'b1;
    repeat (1 + $urandom % 4) @(negedge clk_reg);
    if (reg_ack === 1'b1) begin
      reg_req = 1'b0;
      while (reg_ack === 1'b1)
        @(negedge clk_reg);
      reg_req = 1'b1;
    end
    #(real'($urandom % 9000) / 1000.0);
    rst_reg_n = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    count = 0;
    while (reg_ack !== 1'b1 && count < REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    if (count >= REG_TIMEOUT)
      fail("request held through the register reset was never served");
    error   = reg_error;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && count < 2 * REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    host_open = 1'b0;
    if (error && !core)
      fail("request held through the register reset ended with reg_error");
    repeat (6) @(negedge clk_reg);
    read_register(ADDR_SCHEDULE | 12'd3, data);
    if (data !== new_entry && !(error && data === schedule_table[3]))
      fail($sformatf("schedule entry after a request held through the reset: 0x%08h, expected 0x%08h",
                     data, new_entry));
    schedule_table[3] = data;
  endtask

  task automatic check_core_reset_values();
    check_register(ADDR_SCHEDULE_LAST,  32'h0,  "SCHEDULE_LAST after core reset");
    check_register(ADDR_ANTENNA_ENABLE, 32'hF,  "ANTENNA_ENABLE after core reset");
    check_register(ADDR_PATH_ENABLE,    32'hFF, "PATH_ENABLE after core reset");
    check_register(ADDR_ERRORS,         32'h0,  "ERRORS after core reset");
    check_register(ADDR_ERROR_ADDRESS,  32'h0,  "ERROR_ADDRESS after core reset");
    check_register(ADDR_CARRIER,        32'h0,  "CARRIER after core reset");
    check_status();
    for (int k = 0; k < 4; k++)
      check_register(ADDR_PATH_TABLE | 12'(k << 3) | 12'd1, path_table[k << 2][63:32], "path table kept");
    check_register(ADDR_SCHEDULE | 12'd1, schedule_table[1], "schedule kept");

    // the staged low half is cleared to zero
    write_register(ADDR_PATH_TABLE | 12'(100 << 1) | 12'd1, 32'h0102_0304);
    check_register(ADDR_PATH_TABLE | 12'(100 << 1), 32'h0, "staged low half after core reset");
  endtask

  task automatic reset_in_traffic(bit core, bit reg_side);
    run_some_traffic();
    write_register(ADDR_ANTENNA_ENABLE, 32'h7);
    source_off_slot = 1;
    core_cycles(20);
    wait_ready();
    strobe_at_slot(3);
    core_cycles(10 + $urandom % 30);
    if (core)
      rst_core_n = 1'b0;
    if (reg_side)
      rst_reg_n = 1'b0;
    #(RESET_LENGTH_NS * 0.6);

    // samples, strobes and transfers inside the core reset
    fork
      if (core)
        strobe_hop(3);
      if (core && !reg_side) begin
        logic [31:0] data;
        bit          error;
        reg_access(1'b1, ADDR_SCHEDULE_LAST, 32'h5, data, error);
        if (!error)
          fail("write during the core reset did not give reg_error");
      end
      begin
        #(RESET_LENGTH_NS * 0.4);
        stop_source();
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
      end
    join
    core_cycles(RESET_RELEASE + 40);
    repeat (6) @(negedge clk_reg);
    if (core) begin
      check_core_reset_values();
    end else begin
      check_register(ADDR_ANTENNA_ENABLE, 32'h7, "ANTENNA_ENABLE kept over the register reset");
      check_status();
      write_register(ADDR_ANTENNA_ENABLE, 32'hF);
    end
  endtask

  task automatic test_reset_common(bit core, bit reg_side);
    reset_traffic_setup();
    measure_transfer();

    // mid-traffic, with a fill pending and a sample error set
    reset_in_traffic(core, reg_side);

    // traffic again after the reset, then every cycle of a transfer
    for (int cycle = 0; cycle <= transfer_cycles + 2; cycle++)
      transfer_under_reset(core, reg_side, cycle, cycle % 3 != 1);

    $display("bench: transfers hit by a reset: %0d served, %0d with reg_error, %0d dropped",
             transfers_served, transfers_failed, transfers_dropped);

    // the first cycle after the reset
    for (int k = 0; k < 4; k++)
      access_after_reset(core, reg_side);
    if (reg_side)
      for (int k = 0; k < 4; k++)
        held_through_reset(core);
    if (reg_side)
      for (int k = 0; k < 4; k++)
        ack_high_at_register_reset(core);
    if (reg_side)
      failed_access_dropped(core);

    // core reset against reads, path-table commits, new requests and strobes
    if (core && !reg_side) begin
      stop_source();
      reads_under_core_reset();
      table_writes_under_core_reset();
      requests_in_core_reset();
      strobe_after_core_reset();
    end

    // the block works after it all
    if (!core)
      stop_source();
    write_register(ADDR_SCHEDULE_LAST, 32'd2);
    write_register(ADDR_CONTROL, 32'h1);
    start_source();
    wait_ready();
    strobe_at_slot(4);
    core_cycles(500);
    stop_source();
    drain();
    check_errors();
    if (HISTORY_DEPTH > 256)
      deep_reset_in_step(core, reg_side);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // A reset in a step whose paths reach past 256 samples, once the count
  // has saturated and the write pointer has wrapped. After a core reset the
  // next step reads zero on those paths until its count passes each delay,
  // while the history still holds the samples from before the reset.
  task automatic deep_reset_in_step(bit core, bit reg_side);
    int deep [8] = '{511, 282, 256, 255, 257, 300, 0, 510};

    // The step that the last traffic left runs on until the swap.
    wait_ready();
    load_snapshot(1, deep);
    write_register(ADDR_SCHEDULE,         schedule_word(61, 1, 1500));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(62, 1, 700));
    write_register(ADDR_SCHEDULE_LAST, 32'd1);
    write_register(ADDR_CONTROL, 32'h1);
    resume_source();
    wait_ready();
    strobe_at_slot(1);
    watch_step();
    core_cycles((600 + $urandom % 100) * SAMPLE_PERIOD + $urandom % SAMPLE_PERIOD);
    expect_longest(511, "before the reset");

    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    if (core)
      rst_core_n = 1'b0;
    if (reg_side)
      rst_reg_n = 1'b0;
    #(RESET_LENGTH_NS * 0.6);
    if (core)
      stop_source();
    #(RESET_LENGTH_NS * 0.4);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    core_cycles(RESET_RELEASE + 40);
    repeat (6) @(negedge clk_reg);

    // the core starts again from entry 0, the register reset leaves the step
    if (core) begin
      write_register(ADDR_SCHEDULE_LAST, 32'd1);
      write_register(ADDR_CONTROL, 32'h1);
      start_source();
      wait_ready();
      strobe_at_slot(6);
      watch_step();
    end
    core_cycles(600 * SAMPLE_PERIOD);
    expect_longest(511, core ? "after the core reset" : "across the register reset");
    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    stop_source();
    drain();
    check_errors();
  endtask

  // ==========================================================================
  // Carrier phase of a delayed path
  // ==========================================================================

  // The carrier word is computed here without the model, so that a rotation
  // that the model and the block share is still caught.
  function automatic longint unsigned plain_carrier(int channel);
    return (longint'(2402 + channel) * 64'd1073741824 + 64'd1125) / 64'd2250;
  endfunction

  function automatic real turns_of(logic [11:0] value_i, logic [11:0] value_q);
    real angle;
    angle = $atan2(real'(sign12(value_q)), real'(sign12(value_i))) / (2.0 * 3.14159265358979);
    return angle - $floor(angle);
  endfunction

  task automatic next_outputs(int count, output logic [47:0] value_i, output logic [47:0] value_q);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge clk_core);
      if (dac_valid === 1'b1)
        seen++;
    end
    value_i = dac_i;
    value_q = dac_q;
  endtask

  // A 0 Hz tone through one path of delay 10.0 on channels 0 and 10: the
  // outputs turn by the coefficient phase difference only, once.
  task automatic carrier_phase_once();
    logic [31:0]     delay_word;
    longint unsigned phase [2];
    logic [47:0]     value_i [2];
    logic [47:0]     value_q [2];
    real             wanted;
    real             seen;
    real             error;
    real             magnitude;

    delay_word = 32'd10 << DELAY_FRACTION;
    for (int tap = 0; tap < NUM_TAPS; tap++)
      write_path_word(table_address(2, tap >> 2, tap & 3),
                      (tap >> 2) == 0 ? {delay_word, 16'sd17000, 16'sd6000} : 64'd0);
    write_register(ADDR_CONTROL, 32'h2);
    write_register(ADDR_SCHEDULE,         schedule_word(0, 2, 40));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(10, 2, 40));
    write_register(ADDR_SCHEDULE_LAST, 32'd1);
    for (int k = 0; k < 1000; k++) begin
      source_queue_i.push_back(1500);
      source_queue_q.push_back(-900);
    end
    write_register(ADDR_CONTROL, 32'h1);
    start_source();
    for (int step = 0; step < 2; step++) begin
      phase[step] = (plain_carrier(step * 10) * longint'(delay_word) >> (DELAY_FRACTION + 10)) & 64'hFFFF;
      wait_ready();
      strobe_at_slot(3);
      next_outputs(25, value_i[step], value_q[step]);
    end
    wait_step_end();
    stop_source();
    drain();
    source_queue_i.delete();
    source_queue_q.delete();

    // rotation by minus the phase, so the outputs turn by -(P10 - P0)
    wanted = -real'(longint'(phase[1]) - longint'(phase[0])) / 65536.0;
    wanted = wanted - $floor(wanted);
    $display("bench: coefficient phases %0d and %0d, difference %0.4f turn, output turn expected %0.4f",
             phase[0], phase[1], 1.0 - wanted, wanted);
    for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
      magnitude = $sqrt(real'(sign12(value_i[0][12*antenna +: 12])) ** 2
                        + real'(sign12(value_q[0][12*antenna +: 12])) ** 2);
      seen  = turns_of(value_i[1][12*antenna +: 12], value_q[1][12*antenna +: 12])
            - turns_of(value_i[0][12*antenna +: 12], value_q[0][12*antenna +: 12]);
      seen  = seen - $floor(seen);
      error = seen - wanted;
      error = error - $floor(error + 0.5);
      if (magnitude < 1000.0 || error > 0.001 || error < -0.001)
        fail($sformatf("antenna %0d: output turned by %0.4f turn between channels 0 and 10 (magnitude %0.0f), expected %0.4f",
                       antenna, seen, magnitude, wanted));
      else if (antenna == 0)
        $display("bench: antenna outputs turned by %0.4f turn", seen);
    end
  endtask

  // ==========================================================================
  // Failed accesses dropped by the register reset
  // ==========================================================================

  // The register reset falls at a swept time from 38 ns before reg_req rises
  // to the end of the transfer, and the host drops the request once it sees
  // the reset. The core may have served the access, so ACCESS_ERROR and
  // ERROR_ADDRESS may hold it, but only both together, and never where the
  // core reset fell with it and the request was dropped. The next failed
  // access is then captured only with the flag clear.
  task automatic failed_access_dropped(bit core);
    logic [11:0] address;
    logic [11:0] later_address;
    bit          write;
    bit          acked;
    bit          error;
    bit          dropped;
    bit          served;
    bit          read_error;
    real         reset_ns;
    longint      raise_ps;
    logic [31:0] errors_data;
    logic [31:0] address_data;
    int          count;
    int          outcomes [3] = '{0, 0, 0};

    for (int step = -38; step <= (transfer_cycles + 2) * 10; step += 6) begin
      address       = failing_addresses[(step + 38) / 6 % 9];
      write         = step[1];
      later_address = failing_addresses[((step + 38) / 6 + 4) % 9];
      reset_ns      = real'(step + 40) + 0.013 + real'($urandom % 980) / 1000.0;
      acked         = 1'b0;
      error         = 1'b0;
      dropped       = 1'b0;
      @(negedge clk_reg);
      fork
        begin
          #(reset_ns);
          rst_reg_n = 1'b0;
          if (core)
            rst_core_n = 1'b0;
          #(RESET_LENGTH_NS);
          rst_reg_n  = 1'b1;
          rst_core_n = 1'b1;
        end
        begin
          repeat (4) @(negedge clk_reg);
          reg_addr  = address;
          reg_write = write;
          reg_wdata = $urandom;
          reg_req   = 1'b1;
          host_open = 1'b1;
          raise_ps  = time_ps();
          count     = 0;
          while (count < REG_TIMEOUT) begin
            @(negedge clk_reg);
            count++;
            if (!rst_reg_n && !acked) begin
              reg_req = 1'b0;
              dropped = 1'b1;
              break;
            end
            if (!acked && reg_ack === 1'b1) begin
              acked   = 1'b1;
              error   = reg_error;
              reg_req = 1'b0;
            end
            if (acked && reg_ack === 1'b0)
              break;
          end
          host_open = 1'b0;
        end
      join
      core_cycles(RESET_RELEASE + 8);
      repeat (6) @(negedge clk_reg);

      // flag and address together
      reg_access(1'b0, ADDR_ERRORS, 32'd0, errors_data, read_error);
      reg_access(1'b0, ADDR_ERROR_ADDRESS, 32'd0, address_data, read_error);
      served = errors_data[ACCESS_ERROR_BIT];
      outcomes[dropped ? int'(served) : 2]++;
      expect_equal(address_data, served ? 32'({write, address}) : 32'd0,
                   $sformatf("ERROR_ADDRESS after a failed access with a register reset %0.1f ns after reg_req, ACCESS_ERROR %0d",
                             reset_ns - 40.0, served));
      if (served && dropped && core)
        fail($sformatf("failed access dropped with a core reset %0.1f ns after reg_req was captured", reset_ns - 40.0));
      if (!served && !dropped && core_served(raise_ps))
        fail($sformatf("failed access made %0.1f ns after the core reset rose was not captured",
                       real'(raise_ps - core_reset_rise_ps) / 1000.0));
      if (!dropped && !core && !served)
        fail($sformatf("failed access ended with reg_ack before the register reset, %0.1f ns after reg_req, was not captured",
                       reset_ns - 40.0));
      if (acked && !error && !core)
        fail($sformatf("failed access with a register reset %0.1f ns after reg_req ended without reg_error",
                       reset_ns - 40.0));

      // a later failed access
      access_errors.flag  = served;
      access_errors.first = {write, address};
      failed_access(1'b1, later_address);
      expect_access_error(1'b1, served ? {write, address} : {1'b1, later_address},
                          $sformatf("failed access after one dropped %0.1f ns after reg_req", reset_ns - 40.0));
      clear_access_error();
      failed_access(1'b0, later_address);
      expect_access_error(1'b1, {1'b0, later_address}, "failed access after the clear");
      clear_access_error();
    end
    $display("bench: failed accesses met by the register reset: %0d dropped and not captured, %0d dropped and captured, %0d ended with reg_ack",
             outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // ==========================================================================
  // Carrier phase at the 1.25 GHz grade
  // ==========================================================================

  localparam real FAST_PERIOD_NS = 0.8;
  localparam real FAST_RATE_GHZ  = 0.15625;
  localparam int  FAST_HOPS      = 48;
  localparam int  DEEP_HOPS      = 8;
  localparam int  DEEP_LENGTH    = 520;
  localparam real CORDIC_GAIN    = 1.6467602;

  // The phase limit is about four times the worst error that the formats
  // allow: 0.0001 turn from rounding an output of magnitude 1630 to 12 bits,
  // and under 0.00003 from the phase truncation, the carrier word, the delay
  // word and the CORDIC together. The words of 140.625 MS/s would add 0.111
  // f t to every tap, most of a turn at these delays.
  localparam real PHASE_LIMIT = 0.0005;
  localparam real SIZE_LIMIT  = 0.005;

  // An impulse through eight paths of distinct sample delays, so that each
  // output holds one path, on 48 channels that share one snapshot. Each
  // output must turn by -f t of its own tap's delay at the hop's carrier f.
  // The deep case takes delays from 282 to 511 samples on fewer hops. Its
  // path 0 stays at delay 0 for the swap probe, and its longest path keeps a
  // negative antenna spacing to stay below 512.
  task automatic carrier_phase_fast_grade(bit deep = 1'b0);
    int     sample_delays [8] = '{0, 2, 3, 5, 8, 12, 17, 23};
    int     deep_delays [8]   = '{0, 282, 300, 351, 402, 460, 510, 511};
    int     hops;
    int     length;
    real    fractions [8]     = '{0.61, 0.27, 0.83, 0.45, 0.09, 0.72, 0.38, 0.94};
    real    spacing_ns [8]    = '{0.05, -0.08, 0.11, 0.02, -0.13, 0.07, 0.16, -0.04};
    real    delay_ns [NUM_TAPS];
    real    gain_turns [NUM_TAPS];
    real    gain_size [NUM_TAPS];
    real    angle;
    int     gain_i;
    int     gain_q;
    int     channel;
    int     channels;
    bit     channel_seen [128];
    int     tap;
    longint at_edge;
    real    impulse_turns;
    real    impulse_size;
    real    wanted;
    real    error;
    real    size_error;
    real    worst;
    real    hop_worst;
    int     hop_outside;
    int     checked;
    int     outside;
    int     hops_outside;

    hops   = deep ? DEEP_HOPS : FAST_HOPS;
    length = deep ? DEEP_LENGTH : 32;
    if (deep)
      sample_delays = deep_delays;

    // a clean start at 800 ps
    stop_source();
    drain();
    core_period = FAST_PERIOD_NS;
    reset_both();
    repeat (6) @(negedge clk_reg);
    $display("bench: core clock at %0.4f ns for the carrier phase of the 1.25 GHz grade", core_period);

    // one snapshot, each antenna's delay word t x 156.25e6 samples
    for (int path = 0; path < NUM_PATHS; path++)
      for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
        tap             = path * NUM_ANTENNAS + antenna;
        delay_ns[tap]   = (real'(sample_delays[path]) + fractions[path]) / FAST_RATE_GHZ
                        + real'(antenna) * spacing_ns[path];
        angle           = 2.0 * PI * (0.137 * real'(path) + 0.291 * real'(antenna));
        gain_i          = int'(18000.0 * $cos(angle));
        gain_q          = int'(18000.0 * $sin(angle));
        gain_turns[tap] = $atan2(real'(gain_q), real'(gain_i)) / (2.0 * PI);
        gain_size[tap]  = $sqrt(real'(gain_i) ** 2 + real'(gain_q) ** 2);
        write_path_word(table_address(1, path, antenna),
                        {32'(longint'($floor(delay_ns[tap] * FAST_RATE_GHZ * real'(32'd1 << DELAY_FRACTION) + 0.5))), 16'(gain_i), 16'(gain_q)});
      end

    // table 1, then a probe step and the hops
    write_register(ADDR_CARRIER, 32'h1);
    check_register(ADDR_CARRIER, 32'h1, "CARRIER at the 1.25 GHz grade");
    write_register(ADDR_SCHEDULE, schedule_word(0, 1, 1));
    for (int hop = 1; hop <= hops; hop++)
      write_register(ADDR_SCHEDULE | 12'(hop), schedule_word((37 * hop + 11) % 128, 1, length));
    swap_delay = -1;
    start_schedule(hops);

    foreach (channel_seen[k])
      channel_seen[k] = 1'b0;
    impulse_turns = $atan2(-600.0, 1700.0) / (2.0 * PI);
    impulse_size  = $sqrt(1700.0 ** 2 + 600.0 ** 2);
    worst         = 0.0;
    checked       = 0;
    outside       = 0;
    hops_outside  = 0;
    source_zero   = 1'b1;
    start_source();
    for (int hop = 1; hop <= hops; hop++) begin
      wait_ready();
      strobe_at_slot(hop % SAMPLE_PERIOD);
      wait_first_sample();
      channel = int'(step_fill.word[6:0]);
      channel_seen[channel] = 1'b1;
      at_edge = source_edge(2);
      plan_sample(at_edge, 1700, -600);
      hop_worst   = 0.0;
      hop_outside = 0;

      // path p leaves at sample d_p after the impulse
      for (int path = 0; path < NUM_PATHS; path++) begin
        wait_edge(at_edge + longint'(sample_delays[path] * SAMPLE_PERIOD + LATENCY - 1));
        if (dac_valid !== 1'b1) begin
          fail($sformatf("hop %0d: no output for path %0d at edge %0d", hop, path,
                         at_edge + longint'(sample_delays[path] * SAMPLE_PERIOD + LATENCY)));
          continue;
        end
        for (int antenna = 0; antenna < NUM_ANTENNAS; antenna++) begin
          tap    = path * NUM_ANTENNAS + antenna;
          wanted = impulse_turns + gain_turns[tap] - real'(2402 + channel) * delay_ns[tap] * 1.0e-3;
          error  = turns_of(dac_i[12*antenna +: 12], dac_q[12*antenna +: 12]) - wanted;
          error  = error - $floor(error + 0.5);
          size_error = $sqrt(real'(sign12(dac_i[12*antenna +: 12])) ** 2 + real'(sign12(dac_q[12*antenna +: 12])) ** 2)
                     / (impulse_size * gain_size[tap] * CORDIC_GAIN / 32768.0) - 1.0;
          checked++;
          if (error < 0.0)
            error = -error;
          if (size_error < 0.0)
            size_error = -size_error;
          if (error > worst)
            worst = error;
          if (error > hop_worst)
            hop_worst = error;
          if (error > PHASE_LIMIT || size_error > SIZE_LIMIT)
            hop_outside++;
        end
      end
      if (hop_outside > 0) begin
        outside += hop_outside;
        hops_outside++;
        fail($sformatf("hop %0d, channel %0d (%0d MHz): carrier phase off on %0d of %0d taps, worst %0.4f turn",
                       hop, channel, 2402 + channel, hop_outside, NUM_TAPS, hop_worst));
      end
      wait_step_end();
    end

    channels = 0;
    foreach (channel_seen[k])
      channels += channel_seen[k];
    if (channels < (deep ? DEEP_HOPS : 40))
      fail($sformatf("bench: the 1.25 GHz hops cover only %0d channels", channels));
    $display("bench: 1.25 GHz grade, %0d hops on %0d channels of one snapshot: phase within %0.4f turn on %0d of %0d taps (%0d hops off), worst %0.5f turn",
             hops, channels, PHASE_LIMIT, checked - outside, checked, hops_outside, worst);

    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    stop_source();
    source_zero = 1'b0;
    drain();
    write_register(ADDR_CARRIER, 32'h0);
    check_errors();
  endtask

  // ==========================================================================
  // Core reset against register transfers
  // ==========================================================================

  int reset_reads_served  = 0;
  int reset_reads_failed  = 0;
  int reset_writes_served = 0;
  int reset_writes_failed = 0;

  // Host side of one transfer with rst_core_n pulsed at a chosen time after reg_req rises
  task automatic transfer_with_core_reset(bit write, logic [11:0] address, logic [31:0] data, real reset_ns,
                                          output bit acked, output bit error, output logic [31:0] read_data,
                                          output realtime reset_time, output realtime ack_time);
    int count;
    @(negedge clk_reg);
    reg_addr  = address;
    reg_write = write;
    reg_wdata = data;
    reg_req   = 1'b1;
    host_open = 1'b1;
    acked     = 1'b0;
    error     = 1'b0;
    read_data = '0;
    ack_time  = 0;
    count     = 0;
    fork
      begin
        #(reset_ns);
        reset_time = $realtime;
        rst_core_n = 1'b0;
        #(RESET_LENGTH_NS);
        rst_core_n = 1'b1;
      end
      begin
        while (count < REG_TIMEOUT && !(acked && reg_ack === 1'b0)) begin
          @(negedge clk_reg);
          count++;
          if (!acked && reg_ack === 1'b1) begin
            acked     = 1'b1;
            ack_time  = $realtime;
            read_data = reg_rdata;
            error     = reg_error;
            reg_req   = 1'b0;
          end
        end
        host_open = 1'b0;
      end
    join
    if (!acked)
      fail($sformatf("register 0x%03h hit by a core reset %0.1f ns after reg_req: no reg_ack", address, reset_ns));
    else if (error && read_data !== 32'd0)
      fail($sformatf("register 0x%03h: reg_rdata 0x%08h with reg_error", address, read_data));
    else if (!error && ack_time > reset_time + 5.0 * REG_PERIOD_NS)
      fail($sformatf("register 0x%03h hit by a core reset %0.1f ns after reg_req: reg_ack %0.1f ns after the reset without reg_error",
                     address, reset_ns, ack_time - reset_time));
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);
  endtask

  // Reads swept over the whole transfer, response window included
  task automatic reads_under_core_reset();
    logic [11:0] address;
    logic [31:0] wanted;
    logic [31:0] data;
    bit          acked;
    bit          error;
    realtime     reset_time;
    realtime     ack_time;
    int          span_ns;

    write_register(ADDR_SCHEDULE | 12'd5, 32'h9C3A_61E5);
    span_ns = (transfer_cycles + 2) * 10;
    for (int step = 0; step <= span_ns; step++) begin
      case (step % 4)
        0: begin
          address = ADDR_SCHEDULE_LAST;
          wanted  = 32'(1 + $urandom % 255);
          write_register(address, wanted);
        end
        1: begin
          address = ADDR_PATH_ENABLE;
          wanted  = 32'($urandom % 255);
          write_register(address, wanted);
        end
        2: begin
          address = ADDR_SCHEDULE | 12'd5;
          wanted  = schedule_table[5];
        end
        default: begin
          address = ADDR_PATH_TABLE | 12'(9 << 1) | 12'd1;
          wanted  = path_table[9][63:32];
        end
      endcase
      transfer_with_core_reset(1'b0, address, 32'd0, real'(step) + real'($urandom % 1000) / 1000.0,
                               acked, error, data, reset_time, ack_time);
      if (acked && !error) begin
        reset_reads_served++;
        expect_equal(data, wanted, $sformatf("read 0x%03h with a core reset %0d ns after reg_req", address, step));
      end else if (acked) begin
        reset_reads_failed++;
      end
    end
    $display("bench: reads hit by a core reset: %0d served, %0d with reg_error", reset_reads_served, reset_reads_failed);
  endtask

  // High-half commits swept over the transfer: the word is old or new, whole
  task automatic table_writes_under_core_reset();
    int          word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] seen;
    logic [31:0] data;
    bit          acked;
    bit          error;
    realtime     reset_time;
    realtime     ack_time;
    int          span_ns;

    for (int k = 0; k < 8; k++)
      write_path_word(40 + k, {$urandom, $urandom});
    span_ns = (transfer_cycles + 2) * 10;
    for (int step = 0; step <= span_ns; step += 2) begin
      word     = 40 + (step / 2) % 8;
      old_word = path_table[word];
      new_word = ~old_word ^ {$urandom % 32'h100, $urandom % 32'h100};
      write_register(ADDR_PATH_TABLE | 12'(word << 1), new_word[31:0]);
      transfer_with_core_reset(1'b1, ADDR_PATH_TABLE | 12'(word << 1) | 12'd1, new_word[63:32],
                               real'(step) + real'($urandom % 2000) / 1000.0, acked, error, data,
                               reset_time, ack_time);
      read_register(ADDR_PATH_TABLE | 12'(word << 1), data);
      seen[31:0] = data;
      read_register(ADDR_PATH_TABLE | 12'(word << 1) | 12'd1, data);
      seen[63:32] = data;
      if (acked && !error) begin
        reset_writes_served++;
        expect_equal(seen, new_word, $sformatf("path word %0d written with a core reset %0d ns after reg_req", word, step));
      end else begin
        reset_writes_failed++;
        if (seen !== old_word && seen !== new_word)
          fail($sformatf("path word %0d after a write ended by a core reset %0d ns after reg_req: %h, expected %h or %h",
                         word, step, seen, old_word, new_word));
      end
      path_table[word] = seen;
    end
    $display("bench: path-table commits hit by a core reset: %0d served, %0d with reg_error",
             reset_writes_served, reset_writes_failed);
  endtask

  // Requests first made while the register side sees the core in reset
  task automatic requests_in_core_reset();
    logic [31:0] entry;
    logic [63:0] kept;
    logic [31:0] data;
    bit          error;
    realtime     fall_time;
    real         length_ns;
    int          count;

    // A netlist run starts its memories at random, so the word gets a known
    // value first.
    write_path_word(50, 64'h1357_9BDF_2468_ACE0);
    write_register(ADDR_SCHEDULE | 12'd5, schedule_table[5]);
    entry     = schedule_table[5];
    kept      = path_table[50];
    length_ns = 400.0;
    stop_source();
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    fall_time  = $realtime;
    rst_core_n = 1'b0;
    fork
      begin
        #(length_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (7) @(negedge clk_reg);
        count = 0;
        while ($realtime + REG_PERIOD_NS + 2.0 < fall_time + length_ns) begin
          case (count % 7)
            0: reg_access(1'b1, ADDR_SCHEDULE | 12'd5, ~entry, data, error);
            1: reg_access(1'b1, ADDR_PATH_TABLE | 12'(50 << 1), 32'hDEAD_BEEF, data, error);
            2: reg_access(1'b1, ADDR_PATH_TABLE | 12'(50 << 1) | 12'd1, 32'h0BAD_CAFE, data, error);
            3: reg_access(1'b1, ADDR_SCHEDULE_LAST, 32'h77, data, error);
            4: reg_access(1'b0, ADDR_SCHEDULE | 12'd5, 32'd0, data, error);
            5: reg_access(1'b1, ADDR_CONTROL, 32'h1, data, error);
            default: reg_access(1'b0, ADDR_PATH_TABLE | 12'(50 << 1), 32'd0, data, error);
          endcase
          if (!error)
            fail($sformatf("request %0d made %0.1f ns into the core reset ended without reg_error",
                           count, $realtime - fall_time));
          count++;
        end
        if (count < 7)
          fail($sformatf("bench: only %0d requests inside the core reset", count));
      end
    join
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);

    // none of them had an effect
    check_register(ADDR_SCHEDULE | 12'd5, entry, "schedule word after writes inside the core reset");
    check_register(ADDR_PATH_TABLE | 12'(50 << 1), kept[31:0], "path low half after writes inside the core reset");
    check_register(ADDR_PATH_TABLE | 12'(50 << 1) | 12'd1, kept[63:32], "path high half after writes inside the core reset");
    check_register(ADDR_SCHEDULE_LAST, 32'h0, "SCHEDULE_LAST after a write inside the core reset");
    check_status();
    write_register(ADDR_PATH_TABLE | 12'(51 << 1) | 12'd1, 32'h0506_0708);
    check_register(ADDR_PATH_TABLE | 12'(51 << 1), 32'h0, "staged low half after a write inside the core reset");
  endtask

  // A strobe after a core reset and before any START neither swaps nor starts a step
  task automatic strobe_after_core_reset();
    write_register(ADDR_SCHEDULE_LAST, 32'd2);
    write_register(ADDR_CONTROL, 32'h1);
    wait_ready();
    check_status();
    @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    core_cycles(RESET_RELEASE + 4);
    start_source();
    core_cycles(20);
    strobe_hop(1);
    core_cycles(60);
    strobe_hop(30);
    core_cycles(300);
    check_status();
    check_errors(1'b0);
    stop_source();
    drain();
  endtask

  // A reset while reg_ack is high drops it, and the request still held is served again
  task automatic ack_high_at_register_reset(bit core);
    logic [31:0] data;
    bit          error;
    int          count;
    @(negedge clk_reg);
    reg_addr  = ADDR_SCHEDULE | 12'd3;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    host_open = 1'b1;
    count     = 0;
    while (reg_ack !== 1'b1 && count < REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    repeat (1 + $urandom % 3) @(negedge clk_reg);
    #(real'($urandom % 9000) / 1000.0);
    rst_reg_n = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    count = 0;
    while (reg_ack !== 1'b0 && count < 10) begin
      @(negedge clk_reg);
      count++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stayed high through the register reset");
    count = 0;
    while (reg_ack !== 1'b1 && count < REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    data  = reg_rdata;
    error = reg_error;
    if (reg_ack !== 1'b1)
      fail("request held through the register reset was not served again");
    else if (!error)
      expect_equal(data, schedule_table[3], "read held through the register reset");
    else if (!core)
      fail("read held through the register reset ended with reg_error");
    reg_req = 1'b0;
    count = 0;
    while (reg_ack !== 1'b0 && count < REG_TIMEOUT) begin
      @(negedge clk_reg);
      count++;
    end
    host_open = 1'b0;
    core_cycles(RESET_RELEASE + 8);
    repeat (6) @(negedge clk_reg);
  endtask

  // ==========================================================================
  // Races with the strobe
  // ==========================================================================

  // START or STOP that takes effect near a strobe: the strobe acts as before
  // the command, is ignored, or after START finds the bank incomplete.
  int race_outcomes [3] = '{0, 0, 0};
  int outcome_order [6][64];

  // Outcomes by the position of the strobe edge against the request's first
  // core edge: one outcome for each position, in the allowed order
  function automatic void record_order(int list, int position, int outcome, string what);
    if (position < -20 || position > 43) begin
      fail($sformatf("bench: %s at position %0d, outside the record", what, position));
      return;
    end
    if (outcome_order[list][position + 20] >= 0 && outcome_order[list][position + 20] != outcome)
      fail($sformatf("%s: outcomes %0d and %0d at the same position %0d", what, outcome_order[list][position + 20], outcome, position));
    outcome_order[list][position + 20] = outcome;
  endfunction

  function automatic void check_order(int list, int once, string what);
    int last;
    int count;
    string pattern;
    last     = -1;
    count    = 0;
    pattern  = "";
    for (int k = 0; k < 64; k++)
      if (outcome_order[list][k] >= 0) begin
        pattern = {pattern, $sformatf("%0d", outcome_order[list][k])};
        if (outcome_order[list][k] < last)
          fail($sformatf("%s: outcome %0d after outcome %0d at position %0d", what, outcome_order[list][k], last, k - 20));
        if (outcome_order[list][k] == once)
          count++;
        last = outcome_order[list][k];
      end
    if (count > 1)
      fail($sformatf("%s: outcome %0d at %0d positions, expected one cycle at most", what, once, count));
    $display("bench: %s outcomes by position: %s", what, pattern);
  endfunction

  task automatic command_strobe_race(bit stop_command, int offset);
    fill_record  played;
    int          old_pointer;
    bit          old_bank;
    logic [31:0] status;
    logic [31:0] errors;
    int          outcome;
    bit          swapped;
    longint      sync_edge;

    wait_step_end();
    stop_source();
    wait_ready();
    played      = pending_fill;
    old_pointer = pointer;
    old_bank    = active_bank;
    strobe_race      = 1'b1;
    race_strobe_edge = -1;
    @(negedge clk_reg);
    fork
      write_register(ADDR_CONTROL, stop_command ? 32'h2 : 32'h1);
      begin
        #(1.5 * REG_PERIOD_NS + real'(offset) * core_period + 0.05);
        timebase_hop = 1'b1;
        core_cycles(3);
        timebase_hop = 1'b0;
      end
    join
    sync_edge = host_sync_edge;
    core_cycles(20);
    strobe_race = 1'b0;
    read_register(ADDR_STATUS, status);
    read_register(ADDR_ERRORS, errors);

    // classify
    swapped = status[3] != old_bank;
    outcome = -1;
    if (swapped && !errors[0] && status[1] == (played.length > 0))
      outcome = 0;
    else if (!swapped && !errors[0] && !status[1])
      outcome = 1;
    else if (!stop_command && !swapped && errors[0] && !status[1])
      outcome = 2;
    if (race_strobe_edge < 0)
      fail("bench: race strobe not sampled");
    if (outcome < 0) begin
      fail($sformatf("%s with a strobe %0d cycles later: STATUS 0x%08h, ERRORS 0x%08h, no allowed outcome",
                     stop_command ? "STOP" : "START", offset, status, errors));
      return;
    end
    race_outcomes[outcome]++;
    record_order(int'(stop_command), int'(race_strobe_edge - sync_edge), outcome,
                 stop_command ? "STOP and strobe" : "START and strobe");
    if (verbose)
      $display("bench: %s race at offset %0d, position %0d, outcome %0d", stop_command ? "STOP" : "START", offset,
               race_strobe_edge - sync_edge, outcome);

    // the bench follows the outcome seen
    if (outcome == 0) begin
      active_bank         = ~active_bank;
      step_fill           = played;
      step_antenna_enable = antenna_enable;
      step_path_enable    = path_enable;
      remaining           = played.length;
      step_active         = (remaining > 0);
      first_pending       = 1'b1;
      step_start_edge     = edge_count;
      step_first_sample   = -1;
      samples.start_step();
      status_change_edge  = race_strobe_edge;
      last_swap_strobe    = race_strobe_edge;
      if (stop_command) begin
        pointer         = (old_pointer + 1) % (int'(schedule_last) + 1);
        pending_fill    = make_fill(pointer);
        ready_at        = race_strobe_edge + STROBE_INTERVAL;
        not_ready_until = race_strobe_edge + LATE_MARGIN;
      end
    end else if (outcome == 2) begin
      late_strobe_error = 1'b1;
    end
    check_status(1'b0);
    check_errors();

    // the next steps play what the outcome left
    if (stop_command)
      write_register(ADDR_CONTROL, 32'h1);
    start_source();
    wait_ready();
    strobe_at_slot((offset + 16) % 8);
    wait_step_end();
    check_status();
  endtask

  // An enable write that meets the swap: the step uses the old or the new value, whole
  int enable_outcomes [2] = '{0, 0};

  longint strobe_edge_seen;

  task automatic enable_swap_race(int offset, int kind);
    logic [11:0] address;
    logic [31:0] value;
    fill_record  record;
    longint      sync_edge;

    wait_step_end();
    wait_ready();
    for (int c = 0; c < 2; c++) begin
      race_antenna_enable[c] = antenna_enable;
      race_path_enable[c]    = path_enable;
    end
    if (kind == 0) begin
      address = ADDR_ANTENNA_ENABLE;
      value   = (antenna_enable == 4'hF) ? 32'h6 : 32'hF;
      race_antenna_enable[1] = value[3:0];
    end else begin
      address = ADDR_PATH_ENABLE;
      value   = (path_enable != 8'hFF) ? 32'hFF : (kind == 1) ? 32'h5A : 32'h0F;
      race_path_enable[1] = value[7:0];
    end
    enable_race      = 1'b1;
    @(negedge clk_reg);
    fork
      write_register(address, value);
      begin
        #(1.5 * REG_PERIOD_NS + real'(offset) * core_period + 0.05);
        timebase_hop = 1'b1;
        core_cycles(3);
        timebase_hop = 1'b0;
      end
    join
    sync_edge = host_sync_edge;
    core_cycles(20);
    enable_race      = 1'b0;
    strobe_edge_seen = last_hop_edge;
    record = step_fill;
    wait_step_end();
    core_cycles(LATENCY + 10);
    if (record.alive[0] && !record.alive[1]) begin
      enable_outcomes[0]++;
      record_order(2 + kind, int'(strobe_edge_seen - sync_edge), 0, "enable write and swap");
    end else if (record.alive[1] && !record.alive[0]) begin
      enable_outcomes[1]++;
      record_order(2 + kind, int'(strobe_edge_seen - sync_edge), 1, "enable write and swap");
    end
  endtask

  // An enable write placed by the write-timing rule so that it takes effect
  // at edge W = E - lead, around a swap at edge E. The bench allows the new
  // value for W up to E-2 and the old value from E-1 on.

  task automatic enable_write_at_swap(bit path_register, int lead, logic [7:0] value);
    longint     period_ps;
    longint     offset_ps;
    longint     reg_period_ps;
    longint     sync_edge;
    longint     strobe_edge;
    int         cycles;
    logic [7:0] old_value;
    string      what;

    wait_step_end();
    wait_ready();
    what      = path_register ? "PATH_ENABLE" : "ANTENNA_ENABLE";
    old_value = path_register ? path_enable : {4'd0, antenna_enable};
    repeat (2) @(negedge clk_reg);

    // reg_req rises at the clk_reg falling edge cycles periods from now
    reg_period_ps = longint'(REG_PERIOD_NS * 1000.0);
    period_ps     = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
    cycles        = 0;
    for (int k = 2; k < 40 && cycles == 0; k++) begin
      offset_ps   = time_ps() + longint'(k) * reg_period_ps + reg_period_ps / 2
                  - core_edge_ps[edge_count % EDGE_RECORD];
      sync_edge   = edge_count + offset_ps / period_ps + 1;
      strobe_edge = sync_edge + WRITE_EDGES + lead - 2;
      if (offset_ps % period_ps > 10 && offset_ps % period_ps < period_ps - 10)
        cycles = k;
    end
    if (cycles == 0) begin
      fail($sformatf("bench: no register cycle places the %s write", what));
      return;
    end

    enable_write_path  = path_register;
    enable_write_edge  = sync_edge + WRITE_EDGES;
    enable_write_value = value;
    fork
      begin
        repeat (cycles - 1) @(negedge clk_reg);
        write_register(path_register ? ADDR_PATH_ENABLE : ADDR_ANTENNA_ENABLE, 32'(value));
      end
      begin
        while (edge_count + 1 < strobe_edge)
          @(negedge clk_core);
        timebase_hop = 1'b1;
        core_cycles(4);
        timebase_hop = 1'b0;
      end
    join
    if (host_sync_edge != sync_edge || !host_sync_exact)
      fail($sformatf("bench: %s write first seen at edge %0d, planned for %0d", what, host_sync_edge, sync_edge));
    if (last_hop_edge != strobe_edge || enable_write_edge >= 0)
      fail($sformatf("bench: strobe at edge %0d did not swap against the %s write planned for edge %0d",
                     strobe_edge, what, sync_edge + WRITE_EDGES));
    wait_step_end();
    core_cycles(LATENCY + 10);

    if (verbose)
      $display("bench: %s 0x%h to 0x%h at W = E%s%0d, outputs checked against the %s value", what, old_value,
               value, lead >= 0 ? "-" : "+", lead >= 0 ? lead : -lead, lead >= 2 ? "new" : "old");
  endtask

  // The swap figure is left to the regular strobes, because the races below
  // place strobes the outcome of which the bench learns only afterwards.
  task automatic test_swap_races();
    measure_swap = 1'b0;
    write_register(ADDR_SCHEDULE,         schedule_word(33, 1, 12));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(70, 0, 10));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(101, 1, 14));
    write_register(ADDR_SCHEDULE_LAST, 32'd2);
    write_register(ADDR_CONTROL, 32'h1);
    start_source();

    // a second strobe before and at the swap of the first is late
    for (int gap = 1; gap <= 4; gap++) begin
      wait_ready();
      @(negedge clk_core);
      timebase_hop = 1'b1;
      @(negedge clk_core);
      timebase_hop = 1'b0;
      repeat (gap) @(negedge clk_core);
      timebase_hop = 1'b1;
      repeat (2) @(negedge clk_core);
      timebase_hop = 1'b0;
      core_cycles(200);
      check_status(1'b0);
      if (!late_strobe_error)
        fail("bench: second strobe not predicted late");
      check_errors();
    end

    // START at every stage of the fill that a swap began, and a second START
    // into the fill of entry 0
    for (int delay = 0; delay < 176; delay += 8) begin
      wait_step_end();
      wait_ready();
      strobe_at_slot(delay % 8, 1 + delay % 3);
      core_cycles(delay);
      write_register(ADDR_CONTROL, 32'h1);
      if (delay % 24 == 16) begin
        core_cycles(delay / 2);
        write_register(ADDR_CONTROL, 32'h1);
      end
      check_status(1'b0);
      wait_ready();
      strobe_at_slot((delay / 8) % 8);
      core_cycles(20);
      check_status();
    end

    // START and STOP near a strobe
    for (int k = 0; k < 64; k++) begin
      for (int list = 0; list < 6; list++)
        outcome_order[list][k] = -1;
    end
    for (int offset = -2; offset <= 16; offset++)
      command_strobe_race(1'b0, offset);
    for (int offset = -2; offset <= 16; offset++)
      command_strobe_race(1'b1, offset);
    check_order(0, 1, "START and strobe");
    check_order(1, 2, "STOP and strobe");
    $display("bench: command races: %0d swapped first, %0d ignored, %0d late", race_outcomes[0],
             race_outcomes[1], race_outcomes[2]);
    if (race_outcomes[0] == 0 || race_outcomes[1] + race_outcomes[2] == 0)
      fail("bench: the command races did not span the strobe");

    // enable writes near a swap
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -2; offset <= 14; offset++)
        enable_swap_race(offset, kind);
    for (int kind = 0; kind < 3; kind++)
      check_order(2 + kind, 2, "enable write and swap");
    $display("bench: enable races: %0d old value shadowed, %0d new", enable_outcomes[0], enable_outcomes[1]);
    if (enable_outcomes[0] == 0 || enable_outcomes[1] == 0)
      fail("bench: the enable races did not span the swap");

    // enable writes taking effect two edges and one edge before, at and one
    // edge after a swap, with every antenna change leaving some antenna on
    begin
      int         leads [4] = '{2, 1, 0, -1};
      logic [3:0] antenna_values [4] = '{4'h6, 4'h9, 4'h3, 4'hF};
      logic [7:0] path_values [4] = '{8'hF2, 8'hF7, 8'hFE, 8'hF3};
      write_register(ADDR_ANTENNA_ENABLE, 32'hF);
      write_register(ADDR_PATH_ENABLE, 32'hFF);
      for (int k = 0; k < 4; k++) begin
        enable_write_at_swap(1'b0, leads[k], {4'd0, antenna_values[k]});
        enable_write_at_swap(1'b1, leads[k], path_values[k]);
      end
    end

    write_register(ADDR_ANTENNA_ENABLE, 32'hF);
    write_register(ADDR_PATH_ENABLE, 32'hFF);
    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    stop_source();
    drain();
    check_errors();
  endtask

  // ==========================================================================
  // CARRIER writes against fills and swaps
  // ==========================================================================

  // A CARRIER write placed by the write-timing rule so that it takes effect
  // at edge W = E - lead around a swap at edge E. The fill that the swap
  // starts takes the new table for W up to E and the old one from E+1 on.
  task automatic carrier_write_at_swap(int lead, bit value);
    longint period_ps;
    longint offset_ps;
    longint reg_period_ps;
    longint sync_edge;
    longint strobe_edge;
    int     cycles;
    bit     old_value;
    string  what;

    wait_step_end();
    wait_ready();
    old_value = carrier_table;
    what      = $sformatf("CARRIER %0d to %0d at W = E%s%0d", old_value, value, lead > 0 ? "-" : "+",
                          lead > 0 ? lead : -lead);
    repeat (2) @(negedge clk_reg);

    // reg_req rises at the clk_reg falling edge cycles periods from now
    reg_period_ps = longint'(REG_PERIOD_NS * 1000.0);
    period_ps     = core_edge_ps[edge_count % EDGE_RECORD] - core_edge_ps[(edge_count - 1) % EDGE_RECORD];
    cycles        = 0;
    for (int k = 2; k < 40 && cycles == 0; k++) begin
      offset_ps   = time_ps() + longint'(k) * reg_period_ps + reg_period_ps / 2
                  - core_edge_ps[edge_count % EDGE_RECORD];
      sync_edge   = edge_count + offset_ps / period_ps + 1;
      strobe_edge = sync_edge + WRITE_EDGES + lead - 2;
      if (offset_ps % period_ps > 10 && offset_ps % period_ps < period_ps - 10
          && strobe_edge > edge_count + 2)
        cycles = k;
    end
    if (cycles == 0) begin
      fail($sformatf("bench: no register cycle places the write of %s", what));
      return;
    end

    fork
      begin
        repeat (cycles - 1) @(negedge clk_reg);
        write_register(ADDR_CARRIER, 32'(value));
      end
      begin
        while (edge_count + 1 < strobe_edge)
          @(negedge clk_core);
        timebase_hop = 1'b1;
        core_cycles(4);
        timebase_hop = 1'b0;
      end
    join
    if (host_sync_edge != sync_edge || !host_sync_exact)
      fail($sformatf("bench: %s, write first seen at edge %0d, planned for %0d", what, host_sync_edge, sync_edge));
    if (last_hop_edge != strobe_edge || pending_fill.taken_at != strobe_edge + 2)
      fail($sformatf("bench: %s, strobe at edge %0d did not swap at edge %0d", what, strobe_edge, strobe_edge + 2));
    expect_equal(pending_fill.carrier, (lead >= 0) ? value : old_value, {"bench: table of the fill, ", what});
    expect_tables_differ(pending_fill, what);
    if (verbose)
      $display("bench: %s, entry %0d filled from table %0d", what, pending_fill.entry, pending_fill.carrier);
  endtask

  // Writes during fills, a return to the reset value and writes at the
  // swap edge. The outputs of each step show the table of its fill.
  task automatic carrier_changes();
    int leads [6] = '{0, 1, -1, -2, 2, -1};

    write_register(ADDR_SCHEDULE,         schedule_word(7, 0, 50));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(58, 1, 50));
    write_register(ADDR_SCHEDULE | 12'd2, schedule_word(91, 0, 50));
    write_register(ADDR_SCHEDULE | 12'd3, schedule_word(124, 1, 50));
    write_register(ADDR_SCHEDULE_LAST, 32'd3);

    // written before START, then at once after it
    write_register(ADDR_CARRIER, 32'h1);
    write_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_CARRIER, 32'h0);
    expect_equal(pending_fill.carrier, 1'b1, "bench: table of the fill that START began");
    expect_tables_differ(pending_fill, "fill that START began");
    start_source();
    wait_ready();
    strobe_at_slot(1);
    core_cycles(4);
    expect_equal(pending_fill.carrier, 1'b0, "bench: table of the fill after the write that followed START");

    // written in the middle and near the end of fills
    carrier_write_at_swap(-30, 1'b1);
    carrier_write_at_swap(-60, 1'b0);
    carrier_write_at_swap(-45, 1'b1);
    wait_step_end();
    wait_ready();
    strobe_at_slot(6);

    // back to the reset value while a step plays
    core_cycles(200);
    write_register(ADDR_CARRIER, 32'h0);
    check_register(ADDR_CARRIER, 32'h0, "CARRIER back at its reset value");
    for (int hop = 0; hop < 2; hop++) begin
      wait_step_end();
      wait_ready();
      strobe_at_slot(3 + hop);
    end
    expect_equal(pending_fill.carrier, 1'b0, "bench: table of the fill after the return to 0");

    // at the swap edge and around it
    foreach (leads[k])
      carrier_write_at_swap(leads[k], !carrier_table);
    for (int hop = 0; hop < 2; hop++) begin
      wait_step_end();
      wait_ready();
      strobe_at_slot(hop);
    end
    write_register(ADDR_CARRIER, 32'h0);
    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    stop_source();
    drain();
    check_errors();
  endtask

  // ==========================================================================
  // ERRORS cleared in the cycle that the error recurs
  // ==========================================================================

  task automatic errors_clear_race();
    logic [31:0] data;
    int          position;
    bit          seen [2];
    longint      sync_edge;

    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    write_register(ADDR_SCHEDULE,         schedule_word(44, 0, 6000));
    write_register(ADDR_SCHEDULE | 12'd1, schedule_word(45, 0, 20));
    write_register(ADDR_SCHEDULE_LAST, 32'd1);
    write_register(ADDR_CONTROL, 32'h1);
    start_source();
    wait_ready();
    strobe_at_slot(0);
    core_cycles(100);
    check_errors();
    for (int k = 0; k < 64; k++)
      outcome_order[5][k] = -1;
    seen = '{1'b0, 1'b0};
    for (int k = 0; k < 48; k++) begin
      @(negedge clk_reg);
      fork
        write_register(ADDR_ERRORS, 32'h2);
        begin
          core_cycles(k);
          source_off_slot = 1;
        end
      join
      sync_edge = host_sync_edge;
      core_cycles(16);
      read_register(ADDR_ERRORS, data);
      position = int'(last_sample_error_edge - sync_edge);
      if (data[0])
        fail("ERRORS: LATE_STROBE set by a sample error");
      if (position > 0 && last_sample_error_edge > host_ack_edge && !data[1])
        fail($sformatf("ERRORS: sample error %0d cycles after reg_req and after reg_ack, cleared", position));
      if (position < 0 && data[1])
        fail($sformatf("ERRORS: sample error %0d cycles before reg_req, not cleared", -position));
      record_order(5, position, int'(data[1]), "ERRORS clear and sample error");
      seen[data[1]] = 1'b1;
      sample_error = data[1];
      if (data[1])
        write_register(ADDR_ERRORS, 32'h2);
      core_cycles(20);
      check_errors(1'b0);
    end
    check_order(5, 2, "ERRORS clear and sample error");
    if (!seen[0] || !seen[1])
      fail("bench: the ERRORS clears did not meet the sample errors");
    wait_ready();
    strobe_at_slot(2);
    write_register(ADDR_CONTROL, 32'h2);
    wait_step_end();
    stop_source();
    drain();
  endtask

  bit test_started = 1'b0;

  initial begin
    power_up();
    $display("bench: test %s, seed %0d, core period %0.4f ns, register clock offset %0.3f ns",
             test_name, seed, core_period, reg_offset);
    if (!(test_name inside {"workload", "partial", "idle", "reset_core", "reset_reg", "reset_both",
                            "delays", "swaps", "arith", "registers", "samples", "saturation"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
  end

  // Each run in a process of its own keeps the simulator's build small
  initial begin
    wait (test_started);
    if (test_name == "workload" || test_name == "partial") begin
      test_workload(test_name == "partial");
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_both") begin
      test_reset_common(test_name != "reset_reg", test_name != "reset_core");
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "delays") begin
      test_delays();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "swaps") begin
      test_swaps();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "arith") begin
      test_arith();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "samples") begin
      test_samples();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturation") begin
      test_saturation();
      finish_run();
    end
  end

endmodule
