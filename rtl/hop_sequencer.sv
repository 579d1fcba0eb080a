// ============================================================================
// hop_sequencer.sv  Hop schedule, bank swap and fill requests
// ============================================================================

module hop_sequencer #(
  parameter bit SCHEDULE_GATE = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  // Only a gated schedule clock has a test enable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  // timebase strobe
  input  logic        timebase_hop,

  // control registers
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  schedule_last,
  input  logic [3:0]  antenna_enable,
  input  logic [7:0]  path_enable,
  input  logic        carrier_table,
  output logic        running,
  output logic        bank_ready,
  output logic        active_bank,
  output logic [7:0]  schedule_pointer,
  output logic        late_strobe,

  // register access to the hop schedule
  input  logic        schedule_request,
  input  logic        schedule_write,
  input  logic [7:0]  schedule_address,
  input  logic [31:0] schedule_write_data,
  output logic        schedule_grant,
  output logic [31:0] schedule_read_data,

  // bank swap to the sample pipeline
  output logic        swap,
  output logic        swap_bank,
  output logic [15:0] swap_length,
  output logic [3:0]  swap_antenna_enable,
  output logic [7:0]  swap_path_enable,

  // coefficient engine
  output logic        fill_start,
  output logic [6:0]  fill_channel,
  output logic [1:0]  fill_snapshot,
  output logic        fill_carrier_table,
  output logic        fill_bank,
  input  logic        fill_done
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic local_reset;

  always_ff @(posedge clock) begin
    local_reset <= reset;
  end

  // ==========================================================================
  // Strobe edge detect
  // ==========================================================================

  // The strobe pin is registered with no logic ahead of the flop because of
  // its late input budget.
  logic hop_sampled;
  logic hop_previous;
  logic strobe_edge;
  logic strobe;

  always_ff @(posedge clock) begin
    hop_sampled  <= timebase_hop;
    hop_previous <= hop_sampled;
  end

  assign strobe_edge = hop_sampled && !hop_previous;
  assign strobe      = strobe_edge && running;

  // ==========================================================================
  // Swap decision
  // ==========================================================================

  logic       swap_now;
  logic       late_now;
  logic [7:0] next_pointer;

  assign swap_now = strobe && bank_ready && !start && !stop;
  assign late_now = strobe && !bank_ready && !start && !stop;

  // The next entry is kept one cycle ahead, which is safe because a swap
  // needs a completed fill after each pointer change. A pointer left beyond a
  // lowered SCHEDULE_LAST wraps to entry 0.
  always_ff @(posedge clock) begin
    next_pointer <= (schedule_pointer >= schedule_last) ? 8'd0 : schedule_pointer + 8'd1;
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      running <= 1'b0;
    end else if (stop) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      schedule_pointer <= 8'd0;
    end else if (start) begin
      schedule_pointer <= 8'd0;
    end else if (swap_now) begin
      schedule_pointer <= next_pointer;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      active_bank <= 1'b0;
    end else if (swap_now) begin
      active_bank <= !active_bank;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      swap        <= 1'b0;
      late_strobe <= 1'b0;
    end else begin
      swap        <= swap_now;
      late_strobe <= late_now;
    end
  end

  // The step fields are taken at every strobe edge and only read in the swap
  // cycle.
  logic [15:0] entry_length;

  always_ff @(posedge clock) begin
    if (strobe_edge) begin
      swap_length         <= entry_length;
      swap_antenna_enable <= antenna_enable;
      swap_path_enable    <= path_enable;
    end
  end

  assign swap_bank = active_bank;

  // ==========================================================================
  // Schedule memory access
  // ==========================================================================

  // An entry read is requested by a start or a swap and has priority over a
  // register access. A start aborts an entry read already in flight.
  logic        entry_read_pending;
  logic        entry_read_issued;
  logic        register_access_issued;
  logic        register_access;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_read_data;

  assign register_access = schedule_request && !entry_read_pending && !register_access_issued && !schedule_grant;
  assign memory_enable   = entry_read_pending || register_access;
  assign memory_write    = register_access && schedule_write;
  assign memory_address  = entry_read_pending ? schedule_pointer : schedule_address;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      entry_read_pending <= 1'b0;
      entry_read_issued  <= 1'b0;
    end else begin
      entry_read_pending <= start || swap_now;
      entry_read_issued  <= entry_read_pending && !start;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      register_access_issued <= 1'b0;
      schedule_grant         <= 1'b0;
    end else begin
      register_access_issued <= register_access;
      schedule_grant         <= register_access_issued;
    end
  end

  // With SCHEDULE_GATE the macro's clock runs only in the cycles of its
  // accesses, since its clock pin takes its power at every edge.
  logic schedule_clock;

  if (SCHEDULE_GATE) begin : schedule_gate
    clock_gate schedule_clock_gate (
      .clock       (clock),
      .enable      (reset | memory_enable),
      .test_enable (scan_enable),
      .gated_clock (schedule_clock)
    );
  end else begin : schedule_free
    assign schedule_clock = clock;
  end

  sram_256x32 u_schedule (
    .clock        (schedule_clock),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (schedule_write_data),
    .read_data    (memory_read_data)
  );

  // Schedule accesses, the entry read after a start or a swap and register
  // accesses in the cycles it leaves free
  schedule_slots    : assert property (@(posedge clock) disable iff (reset) memory_enable |-> $past(start) || swap || schedule_request);
  schedule_priority : assert property (@(posedge clock) disable iff (reset) $past(start) || swap |-> !register_access);

  always_ff @(posedge clock) begin
    if (register_access_issued) begin
      schedule_read_data <= memory_read_data;
    end
  end

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  // Only the fill started last sets bank_ready. A done pulse from an aborted
  // fill, or one in the cycle of a new fill start, is dropped.
  logic fill_expected;
  logic fill_complete;

  assign fill_complete = fill_done && fill_expected && !fill_start && !entry_read_pending && !entry_read_issued;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      fill_start <= 1'b0;
    end else begin
      fill_start <= entry_read_issued && !start;
    end
  end

  always_ff @(posedge clock) begin
    if (entry_read_issued) begin
      fill_channel       <= memory_read_data[6:0];
      fill_snapshot      <= memory_read_data[8:7];
      fill_carrier_table <= carrier_table;
      entry_length       <= memory_read_data[31:16];
      fill_bank          <= !active_bank;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      fill_expected <= 1'b0;
    end else if (start) begin
      fill_expected <= 1'b0;
    end else if (entry_read_issued) begin
      fill_expected <= 1'b1;
    end else if (fill_complete) begin
      fill_expected <= 1'b0;
    end
  end

  // Outside the cycles of a start, every done pulse finds the flag set
  fill_awaited : assert property (@(posedge clock) disable iff (reset)
    fill_done && !start && !fill_start && !entry_read_pending && !entry_read_issued |-> fill_expected);

  always_ff @(posedge clock) begin
    if (local_reset) begin
      bank_ready <= 1'b0;
    end else if (start || swap_now) begin
      bank_ready <= 1'b0;
    end else if (fill_complete) begin
      bank_ready <= 1'b1;
    end
  end

endmodule
