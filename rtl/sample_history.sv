// ============================================================================
// sample_history.sv  Sample history and path delays for a lane pair
// ============================================================================

module sample_history #(
  parameter int COPY = 0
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
  input  logic [7:0]  sample_depth,
  input  logic [7:0]  sample_pointer,

  input  logic        delay_write_enable,
  input  logic        delay_write_bank,
  input  logic [2:0]  delay_write_path,
  input  logic [7:0]  delay_write_value,

  output logic [23:0] history_data,
  output logic [1:0]  lane_start,
  output logic [1:0]  lane_bank,
  output logic [15:0] lane_tap_enable,
  output logic [3:0]  lane_path_read
);

  localparam bit PATH_GROUP = COPY[0];

  // ==========================================================================
  // Path delays
  // ==========================================================================

  // These registers run on the engine's clock so that a fill reaches them
  // while the history clock is stopped.
  logic [7:0] path_delay [2][4];

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int path = 0; path < 4; path++) begin
          path_delay[bank][path] <= 8'd0;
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
  logic [3:0] path_enable;
  logic       gated_clock;
  logic       copy_active;
  logic       sample_write;
  logic [2:0] read_phase;
  logic       read_enable;
  logic       clock_enable;

  assign path_enable  = sample_path_enable[4*COPY +: 4];
  assign copy_active  = path_enable != 4'd0;
  assign sample_write = sample_valid & copy_active;
  assign clock_enable = reset | sample_write | (read_phase != 3'd0) | read_enable;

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
  logic [1:0] next_path;
  logic       read_next;
  logic [7:0] read_address;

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
  assign read_next = sample_valid | (read_phase != 3'd0);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      read_phase  <= 3'd0;
      read_enable <= 1'b0;
    end else begin
      read_phase  <= {read_phase[1:0], sample_write};
      read_enable <= read_next & path_read[next_path];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (read_next) begin
      read_address <= sample_pointer - path_delay[sample_bank][next_path];
    end
  end

  // ==========================================================================
  // History memory
  // ==========================================================================

  // Bits 31:24 are written as zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x32 history_memory (
    .clock        (gated_clock),
    .chip_enable  (sample_write | read_enable),
    .write_enable (sample_write),
    .address      (sample_write ? sample_pointer : read_address),
    .write_data   ({8'd0, sample_i, sample_q}),
    .read_data    (memory_read_data)
  );

  assign history_data = memory_read_data[23:0];

  // Registers behind the history gate change only at edges that it passes
  history_still : assert property (@(posedge clock) disable iff (reset) $changed({
      lane_start, lane_bank, lane_tap_enable, lane_path_read, read_phase, read_enable, read_address}) |->
    $past(clock_enable));

  // Memory slots, the write at edge 1 and the reads at edges 2 to 5
  history_write : assert property (@(posedge clock) disable iff (reset) sample_write |-> sample_valid);
  history_read  : assert property (@(posedge clock) disable iff (reset) read_enable |->
    $past(sample_valid, 1) || $past(sample_valid, 2) || $past(sample_valid, 3) || $past(sample_valid, 4));

endmodule
