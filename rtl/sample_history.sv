// ============================================================================
// sample_history.sv  Sample history and path delays for a lane pair
// ============================================================================

module sample_history #(
  parameter int COPY          = 0,
  parameter int HISTORY_DEPTH = 256,
  localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH)
) (
  input  logic        clock,
  input  logic        engine_clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_bank,
  input  logic [3:0]  sample_antenna_enable,
  // Each copy reads the enables of its own four paths.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  sample_path_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [HISTORY_BITS-1:0] sample_depth,
  input  logic [HISTORY_BITS-1:0] sample_pointer,

  input  logic        delay_write_enable,
  input  logic        delay_write_bank,
  input  logic [2:0]  delay_write_path,
  input  logic [HISTORY_BITS-1:0] delay_write_value,

  output logic [23:0] history_data,
  output logic [1:0]  lane_start,
  output logic [1:0]  lane_bank,
  output logic [15:0] lane_tap_enable,
  output logic [3:0]  lane_path_read
);

  localparam bit PATH_GROUP = COPY[0];

  // A history of 512 samples takes two macros of 256 words, the lower
  // addresses in the first.
  localparam bit TWO_MACROS  = HISTORY_DEPTH > 256;
  localparam int READ_PHASES = TWO_MACROS ? 4 : 3;

  // ==========================================================================
  // Path delays
  // ==========================================================================

  // These registers run on the engine's clock so that a fill reaches them
  // while the history clock is stopped.
  logic [HISTORY_BITS-1:0] path_delay [2][4];

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int path = 0; path < 4; path++) begin
          path_delay[bank][path] <= '0;
        end
      end
    end else if (delay_write_enable && (delay_write_path[2] == PATH_GROUP)) begin
      path_delay[delay_write_bank][delay_write_path[1:0]] <= delay_write_value;
    end
  end

  // ==========================================================================
  // History clock gate
  // ==========================================================================

  // A copy whose paths are all disabled in the step neither writes nor reads.
  // Its history is never needed, because a later step reads no sample from
  // before its own start.
  logic [3:0]             path_enable;
  logic                   gated_clock;
  logic                   copy_active;
  logic                   sample_write;
  logic [READ_PHASES-1:0] read_phase;
  logic                   access_pending;
  // The read enable and address of one macro, unused with two
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   read_enable;
  logic [7:0]             read_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   clock_enable;

  assign path_enable  = sample_path_enable[4*COPY +: 4];
  assign copy_active  = path_enable != 4'd0;
  assign sample_write = sample_valid & copy_active;
  assign clock_enable = reset | sample_write | (read_phase != '0) | access_pending;

  clock_gate history_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Tap enables
  // ==========================================================================

  // A path contributes only once the step holds as many earlier samples as
  // its delay, so that input from before the step reads as zero.
  logic [3:0] path_on;
  logic [3:0] path_read;
  logic [1:0] lane_active;
  logic [7:0] tap_enable [2];

  always_comb begin
    for (int path = 0; path < 4; path++) begin
      path_on[path]   = path_enable[path] & (path_delay[sample_bank][path] <= sample_depth);
      path_read[path] = path_on[path] & (sample_antenna_enable != 4'd0);
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_active[lane] = path_enable[2*lane] | path_enable[2*lane+1];
      for (int tap = 0; tap < 8; tap++) begin
        tap_enable[lane][tap] = path_on[2*lane + tap/4] & sample_antenna_enable[tap%4];
      end
    end
  end

  // Registered copy for each lane
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      lane_start <= 2'd0;
    end else begin
      lane_start <= {2{sample_valid}} & lane_active;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (reset) begin
        lane_bank[lane]              <= 1'b0;
        lane_tap_enable[8*lane +: 8] <= 8'd0;
        lane_path_read[2*lane +: 2]  <= 2'd0;
      end else if (sample_valid & lane_active[lane]) begin
        lane_bank[lane]              <= sample_bank;
        lane_tap_enable[8*lane +: 8] <= tap_enable[lane];
        lane_path_read[2*lane +: 2]  <= path_read[2*lane +: 2];
      end
    end
  end

  // Stopped lanes get no start
  for (genvar lane = 0; lane < 2; lane++) begin : lane_checks
    lane_stopped : assert property (@(posedge clock) disable iff (reset) lane_start[lane] |-> path_enable[2*lane +: 2] != 2'd0);
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // The write takes the cycle after the sample register loads, and one read
  // for each path follows in path order: paths 0 and 1 for the first lane of
  // the pair, then paths 2 and 3 for the second.
  logic [1:0]              next_path;
  logic                    read_next;
  logic [HISTORY_BITS-1:0] next_delay;
  logic [HISTORY_BITS-1:0] next_address;

  always_comb begin
    if (sample_valid) begin
      next_path = 2'd0;
    end else if (read_phase[0]) begin
      next_path = 2'd1;
    end else if (read_phase[1]) begin
      next_path = 2'd2;
    end else begin
      next_path = 2'd3;
    end
  end

  // The schedule starts on sample_valid alone, which keeps the enables off
  // the address path. A copy without an enabled path gets no clock edge.
  assign read_next    = sample_valid | (read_phase[2:0] != 3'd0);
  assign next_delay   = path_delay[sample_bank][next_path];
  assign next_address = sample_pointer - next_delay;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      read_phase <= '0;
    end else begin
      read_phase <= {read_phase[READ_PHASES-2:0], sample_write};
    end
  end

  // ==========================================================================
  // History memory
  // ==========================================================================

  // Bits 31:24 are written as zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        memory_clock;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [23:0] memory_write_data;

  sram_256x32 history_memory (
    .clock        (memory_clock),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({8'd0, memory_write_data}),
    .read_data    (memory_read_data)
  );

  if (!TWO_MACROS) begin : one_macro

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        read_enable <= 1'b0;
      end else begin
        read_enable <= read_next & path_read[next_path];
      end
    end

    always_ff @(posedge gated_clock) begin
      if (read_next) begin
        read_address <= next_address;
      end
    end

    assign access_pending    = read_enable;
    assign memory_clock      = gated_clock;
    assign memory_enable     = sample_write | read_enable;
    assign memory_write      = sample_write;
    assign memory_address    = sample_write ? sample_pointer : read_address;
    assign memory_write_data = {sample_i, sample_q};
    assign history_data      = memory_read_data[23:0];

    // Registers behind the history gate change only at edges that it passes
    history_still : assert property (@(posedge clock) disable iff (reset) $changed({
        lane_start, lane_bank, lane_tap_enable, lane_path_read, read_phase, read_enable, read_address}) |->
      $past(clock_enable));

    // Memory slots, the write at edge 1 and the reads at edges 2 to 5
    history_write : assert property (@(posedge clock) disable iff (reset) sample_write |-> sample_valid);
    history_read  : assert property (@(posedge clock) disable iff (reset) read_enable |->
      $past(sample_valid, 1) || $past(sample_valid, 2) || $past(sample_valid, 3) || $past(sample_valid, 4));

  end else begin : two_macros

    // Every pin of both macros comes from a register of its own, loaded only
    // for an access of that macro, so the macro that an access does not use
    // keeps its enable low and its address and data still. The reads keep
    // their edges, and the write moves to edge 6, in the idle slots. A
    // path of delay 0 therefore reads the sample register itself.
    logic        write_next;
    logic        read_issue;
    logic        bypass_next;
    logic        upper_next;
    logic [1:0]  access_next;
    logic [1:0]  access_enable;
    logic [1:0]  access_write;
    logic [7:0]  access_address [2];
    logic [23:0] access_data [2];
    logic [1:0]  pending_source;
    logic [1:0]  read_source;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] upper_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_next  = read_phase[3];
    assign read_issue  = read_next & path_read[next_path];
    assign bypass_next = next_delay == '0;
    assign upper_next  = write_next ? sample_pointer[8] : next_address[8];

    always_comb begin
      for (int macro = 0; macro < 2; macro++) begin
        access_next[macro] = (write_next | (read_issue & !bypass_next)) & (upper_next == macro[0]);
      end
    end

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        access_enable <= 2'd0;
      end else begin
        access_enable <= access_next;
      end
    end

    always_ff @(posedge gated_clock) begin
      for (int macro = 0; macro < 2; macro++) begin
        if (reset) begin
          access_write[macro] <= 1'b0;
        end else if (access_next[macro]) begin
          access_write[macro] <= write_next;
        end
        if (access_next[macro]) begin
          access_address[macro] <= write_next ? sample_pointer[7:0] : next_address[7:0];
        end
        if (access_next[macro] & write_next) begin
          access_data[macro] <= {sample_i, sample_q};
        end
      end
    end

    // Each macro has a clock gate of its own, open only in the cycle before
    // its access, because the macro's clock pin takes most of its power
    // whether it is enabled or not.
    logic [1:0] macro_clock;

    for (genvar macro = 0; macro < 2; macro++) begin : macro_clocks
      clock_gate macro_clock_gate (
        .clock       (gated_clock),
        .enable      (reset | access_enable[macro]),
        .test_enable (scan_enable),
        .gated_clock (macro_clock[macro])
      );
    end

    // The read data of an access is selected in the cycle after its edge,
    // by the source that the access left.
    always_ff @(posedge gated_clock) begin
      if (read_next) begin
        pending_source <= {bypass_next, upper_next};
      end
      read_source <= pending_source;
    end

    sram_256x32 upper_memory (
      .clock        (macro_clock[1]),
      .chip_enable  (access_enable[1]),
      .write_enable (access_write[1]),
      .address      (access_address[1]),
      .write_data   ({8'd0, access_data[1]}),
      .read_data    (upper_read_data)
    );

    assign read_enable       = 1'b0;
    assign read_address      = '0;
    assign access_pending    = access_enable != 2'd0;
    assign memory_clock      = macro_clock[0];
    assign memory_enable     = access_enable[0];
    assign memory_write      = access_write[0];
    assign memory_address    = access_address[0];
    assign memory_write_data = access_data[0];

    always_comb begin
      if (read_source[1]) begin
        history_data = {sample_i, sample_q};
      end else if (read_source[0]) begin
        history_data = upper_read_data[23:0];
      end else begin
        history_data = memory_read_data[23:0];
      end
    end

    // Registers behind the history gate change only at edges that it passes
    history_still : assert property (@(posedge clock) disable iff (reset) $changed({
        lane_start, lane_bank, lane_tap_enable, lane_path_read, read_phase, access_enable, pending_source, read_source}) |->
      $past(clock_enable));

    // One macro at a time, and the pins of each change only with an access
    // of that macro
    one_macro_enabled : assert property (@(posedge clock) disable iff (reset) access_enable[0] |-> !access_enable[1]);
    for (genvar macro = 0; macro < 2; macro++) begin : macro_checks
      macro_still : assert property (@(posedge clock) disable iff (reset)
        $changed({access_write[macro], access_address[macro], access_data[macro]}) |-> access_enable[macro]);
    end

    // Memory slots, the reads at edges 2 to 5 and the write at edge 6
    history_write : assert property (@(posedge clock) disable iff (reset)
      (access_write & access_enable) != 2'd0 |-> $past(sample_write, 5));
    history_read  : assert property (@(posedge clock) disable iff (reset)
      (access_enable & ~access_write) != 2'd0 |->
      $past(sample_valid, 1) || $past(sample_valid, 2) || $past(sample_valid, 3) || $past(sample_valid, 4));

  end

endmodule
