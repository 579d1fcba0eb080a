// ============================================================================
// tap_lane.sv  Complex multiplier lane for two paths
// ============================================================================

module tap_lane #(
  parameter int LANE = 0
) (
  input  logic         clock,
  input  logic         write_clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         lane_start,
  input  logic         lane_bank,
  input  logic [7:0]   lane_tap_enable,
  input  logic [1:0]   lane_path_read,
  input  logic [23:0]  history_data,

  input  logic         coef_write_enable,
  input  logic [4:0]   coef_write_address,
  input  logic [31:0]  coef_write_data,

  output logic [29:0]  lane_sum_i,
  output logic [29:0]  lane_sum_q
);

  localparam bit       FIRST_OF_PAIR = (LANE % 2) == 0;
  localparam bit [3:0] RUN_CYCLES    = 4'd13;

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  // The gate opens on the start pulse and stays open until the last lane sum
  // has loaded, 13 edges after the first gated edge.
  logic       gated_clock;
  logic [3:0] run_count;
  logic       clock_enable;

  assign clock_enable = reset | lane_start | (run_count != 4'd0);

  clock_gate lane_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      run_count <= 4'd0;
    end else if (lane_start) begin
      run_count <= RUN_CYCLES;
    end else if (run_count != 4'd0) begin
      run_count <= run_count - 4'd1;
    end
  end

  // Start delay line, bit k high k+1 cycles after the start pulse
  logic [3:0] start_delay;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      start_delay <= 4'd0;
    end else begin
      start_delay <= {start_delay[2:0], lane_start};
    end
  end

  // ==========================================================================
  // Sample registers
  // ==========================================================================

  logic [23:0] path0_sample;
  logic [23:0] path1_sample;
  logic [23:0] path0_operand_source;
  logic [23:0] path1_operand_source;
  logic        path0_load;
  logic        path1_load;

  always_ff @(posedge gated_clock) begin
    if (path0_load) begin
      path0_sample <= history_data;
    end
    if (path1_load) begin
      path1_sample <= history_data;
    end
  end

  generate
    if (FIRST_OF_PAIR) begin : first_lane
      // This lane's samples are read two cycles before those of the second
      // lane, but its taps run in the same cycles. With samples 8 cycles
      // apart the path-1 register reloads in the edge that loads the operand
      // of tap 7, which therefore still takes the sample before the reload.
      assign path0_load = start_delay[0] & lane_path_read[0];
      assign path1_load = start_delay[1] & lane_path_read[1];

      assign path0_operand_source = path0_sample;
      assign path1_operand_source = path1_sample;

      // Sample registers of paths without an enabled tap
      path0_still : assert property (@(posedge clock) disable iff (reset) $changed(path0_sample) |-> $past(lane_start && (lane_tap_enable[3:0] != 4'd0), 2));
      path1_still : assert property (@(posedge clock) disable iff (reset) $changed(path1_sample) |-> $past(lane_start && (lane_tap_enable[7:4] != 4'd0), 3));
    end else begin : second_lane
      assign path0_load           = start_delay[2] & lane_path_read[0];
      assign path1_load           = start_delay[3] & lane_path_read[1];

      // Tap 0 loads its operand in the edge that loads the path-0 sample, so
      // it takes the sample from the memory output instead of the register.
      assign path0_operand_source = path0_load ? history_data : path0_sample;
      assign path1_operand_source = path1_sample;

      // Sample registers of paths without an enabled tap
      path0_still : assert property (@(posedge clock) disable iff (reset) $changed(path0_sample) |-> $past(lane_start && (lane_tap_enable[3:0] != 4'd0), 4));
      path1_still : assert property (@(posedge clock) disable iff (reset) $changed(path1_sample) |-> $past(lane_start && (lane_tap_enable[7:4] != 4'd0), 5));
    end
  endgenerate

  // ==========================================================================
  // Tap sequencer
  // ==========================================================================

  logic       context_bank;
  logic [7:0] context_tap_enable;
  logic       sequencing;
  logic [2:0] tap_index;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      context_bank       <= 1'b0;
      context_tap_enable <= 8'd0;
    end else if (lane_start) begin
      context_bank       <= lane_bank;
      context_tap_enable <= lane_tap_enable;
    end
  end

  // An antenna is active when one of its two taps is enabled. A lane started
  // with no tap enabled, because its paths reach back before the step, takes
  // every antenna as active and loads zero sums, since the combiner counts
  // such a lane on every enabled antenna.
  logic [3:0] antenna_active;

  assign antenna_active = context_tap_enable[3:0] | context_tap_enable[7:4] | {4{context_tap_enable == 8'd0}};

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      sequencing <= 1'b0;
      tap_index  <= 3'd0;
    end else if (lane_start) begin
      sequencing <= 1'b1;
      tap_index  <= 3'd0;
    end else if (sequencing) begin
      sequencing <= tap_index != 3'd7;
      tap_index  <= tap_index + 3'd1;
    end
  end

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  // Address stage
  logic       address_slot;
  logic       address_enable;
  logic       address_bank;
  logic [2:0] address_tap;
  logic       address_active;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      address_slot   <= 1'b0;
      address_enable <= 1'b0;
    end else begin
      address_slot   <= sequencing;
      address_enable <= sequencing & context_tap_enable[tap_index];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (sequencing) begin
      address_bank   <= context_bank;
      address_tap    <= tap_index;
      address_active <= antenna_active[tap_index[1:0]];
    end
  end

  // Bits 45:32 of the word are written as zero and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] coefficient_word;
  /* verilator lint_on UNUSEDSIGNAL */

  regfile_32x46 coefficient_store (
    .read_clock    (gated_clock),
    .read_enable   (address_enable),
    .read_address  ({1'b0, address_bank, address_tap}),
    .read_data     (coefficient_word),
    .write_clock   (write_clock),
    .write_enable  (coef_write_enable),
    .write_address (coef_write_address),
    .write_data    ({14'd0, coef_write_data})
  );

  // Read stage
  logic       read_slot;
  logic       read_enable;
  logic [2:0] read_tap;
  logic       read_active;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      read_slot   <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_slot   <= address_slot;
      read_enable <= address_enable;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (address_slot) begin
      read_tap    <= address_tap;
      read_active <= address_active;
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  // Only an enabled tap loads the sample and coefficient operands, so a
  // disabled tap leaves the multiplier inputs as they are.
  logic                operand_slot;
  logic                operand_enable;
  logic [2:0]          operand_tap;
  logic                operand_active;
  logic [23:0]         operand_sample;
  logic signed [15:0]  coefficient_i;
  logic signed [15:0]  coefficient_q;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      operand_slot   <= 1'b0;
      operand_enable <= 1'b0;
    end else begin
      operand_slot   <= read_slot;
      operand_enable <= read_enable;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (read_slot) begin
      operand_tap    <= read_tap;
      operand_active <= read_active;
    end
  end

  // The four taps of a path share one sample, so the sample operand loads
  // on the first enabled tap of each path alone.
  logic sample_held;
  logic sample_load;

  assign sample_load = read_enable & ~(sample_held & (read_tap[1:0] != 2'd0));

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      sample_held <= 1'b0;
    end else if (read_slot) begin
      sample_held <= (read_tap[1:0] != 2'd3) & (sample_load | (sample_held & (read_tap[1:0] != 2'd0)));
    end
  end

  always_ff @(posedge gated_clock) begin
    if (sample_load) begin
      operand_sample <= read_tap[2] ? path1_operand_source : path0_operand_source;
    end
    if (read_enable) begin
      coefficient_i  <= coefficient_word[31:16];
      coefficient_q  <= coefficient_word[15:0];
    end
  end

  logic signed [11:0]  sample_i;
  logic signed [11:0]  sample_q;

  assign sample_i = operand_sample[23:12];
  assign sample_q = operand_sample[11:0];

  // ==========================================================================
  // Complex multiplier
  // ==========================================================================

  // Stage 1, complex partial products against each coefficient byte
  logic signed [8:0]  coefficient_i_low;
  logic signed [8:0]  coefficient_q_low;
  logic signed [7:0]  coefficient_i_high;
  logic signed [7:0]  coefficient_q_high;

  assign coefficient_i_low  = {1'b0, coefficient_i[7:0]};
  assign coefficient_q_low  = {1'b0, coefficient_q[7:0]};
  assign coefficient_i_high = coefficient_i[15:8];
  assign coefficient_q_high = coefficient_q[15:8];

  logic               partial_slot;
  logic               partial_enable;
  logic [2:0]         partial_tap;
  logic               partial_active;
  logic signed [20:0] partial_i_high;
  logic signed [20:0] partial_i_low;
  logic signed [20:0] partial_q_high;
  logic signed [20:0] partial_q_low;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      partial_slot   <= 1'b0;
      partial_enable <= 1'b0;
    end else begin
      partial_slot   <= operand_slot;
      partial_enable <= operand_enable;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (operand_slot) begin
      partial_tap    <= operand_tap;
      partial_active <= operand_active;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (operand_enable) begin
      partial_i_high <= 21'(sample_i * coefficient_i_high) - 21'(sample_q * coefficient_q_high);
      partial_i_low  <= 21'(sample_i * coefficient_i_low) - 21'(sample_q * coefficient_q_low);
      partial_q_high <= 21'(sample_i * coefficient_q_high) + 21'(sample_q * coefficient_i_high);
      partial_q_low  <= 21'(sample_i * coefficient_q_low) + 21'(sample_q * coefficient_i_low);
    end
  end

  // Stage 2, final add of the real products and complex combine in one
  logic               product_slot;
  logic               product_enable;
  logic [2:0]         product_tap;
  logic               product_active;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      product_slot   <= 1'b0;
      product_enable <= 1'b0;
    end else begin
      product_slot   <= partial_slot;
      product_enable <= partial_enable;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (partial_slot) begin
      product_tap    <= partial_tap;
      product_active <= partial_active;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (partial_enable) begin
      product_i <= (29'(partial_i_high) <<< 8) + 29'(partial_i_low);
      product_q <= (29'(partial_q_high) <<< 8) + 29'(partial_q_low);
    end
  end

  // ==========================================================================
  // Lane sums
  // ==========================================================================

  // Path-0 products wait for path 1 of the same antenna. The full sum of
  // each antenna then leaves in its own cycle, antenna 0 first. A disabled
  // tap of an active antenna adds zero. The registers of an inactive antenna
  // hold, and the combiner leaves out its sum.
  logic signed [28:0] path0_product_i [4];
  logic signed [28:0] path0_product_q [4];
  logic signed [28:0] addend_i;
  logic signed [28:0] addend_q;
  logic [3:0]         hold_load;

  assign addend_i = product_enable ? product_i : 29'sd0;
  assign addend_q = product_enable ? product_q : 29'sd0;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      hold_load[antenna] = product_slot & product_active & ~product_tap[2] & (product_tap[1:0] == antenna[1:0]);
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (hold_load[antenna]) begin
        path0_product_i[antenna] <= addend_i;
        path0_product_q[antenna] <= addend_q;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (product_slot & product_active & product_tap[2]) begin
      lane_sum_i <= 30'(path0_product_i[product_tap[1:0]]) + 30'(addend_i);
      lane_sum_q <= 30'(path0_product_q[product_tap[1:0]]) + 30'(addend_q);
    end
  end

  // ==========================================================================
  // Held operands and stopped lane
  // ==========================================================================

  // Tap u of a sample reads the store at edge 2+u after its start pulse is
  // sampled, and only if the tap is enabled. Each later stage of the tap
  // loads one edge after the one before, so every operand and product
  // register is tied to that read.
  store_read : assert property (@(posedge clock) disable iff (reset) address_enable |->
    $past(lane_start && lane_tap_enable[0], 2) || $past(lane_start && lane_tap_enable[1], 3) ||
    $past(lane_start && lane_tap_enable[2], 4) || $past(lane_start && lane_tap_enable[3], 5) ||
    $past(lane_start && lane_tap_enable[4], 6) || $past(lane_start && lane_tap_enable[5], 7) ||
    $past(lane_start && lane_tap_enable[6], 8) || $past(lane_start && lane_tap_enable[7], 9));

  // Every enabled tap multiplies the sample of its own path, whether its
  // operand loaded or held from an earlier tap of the path.
  sample_source : assert property (@(posedge clock) disable iff (reset) operand_enable |->
    operand_sample == $past(read_tap[2] ? path1_operand_source : path0_operand_source));

  // The product flags load only in the edge after a partial-product slot.
  product_flags : assert property (@(posedge clock) disable iff (reset) $changed({product_tap, product_active}) |-> $past(partial_slot));

  operand_still : assert property (@(posedge clock) disable iff (reset) $changed({operand_sample, coefficient_i, coefficient_q}) |-> $past(address_enable, 2));
  input_still   : assert property (@(posedge clock) disable iff (reset) $changed({operand_sample, coefficient_i, coefficient_q}) |-> $past(read_enable));
  partial_still : assert property (@(posedge clock) disable iff (reset) $changed({partial_i_high, partial_i_low, partial_q_high, partial_q_low}) |-> $past(address_enable, 3));
  product_still : assert property (@(posedge clock) disable iff (reset) $changed({product_i, product_q}) |-> $past(address_enable, 4));

  // Lane sums load only at edges 10 to 13 after the start pulse.
  sum_slots : assert property (@(posedge clock) disable iff (reset) $changed({lane_sum_i, lane_sum_q}) |->
    $past(lane_start, 11) || $past(lane_start, 12) || $past(lane_start, 13) || $past(lane_start, 14));

  // The slot of antenna a loads the lane sums only when one of the lane's
  // two taps on a is enabled, or when no tap of the lane is.
  sum_held : assert property (@(posedge clock) disable iff (reset) $changed({lane_sum_i, lane_sum_q}) |->
    $past(lane_start && (lane_tap_enable[0] || lane_tap_enable[4] || lane_tap_enable == 8'd0), 11) ||
    $past(lane_start && (lane_tap_enable[1] || lane_tap_enable[5] || lane_tap_enable == 8'd0), 12) ||
    $past(lane_start && (lane_tap_enable[2] || lane_tap_enable[6] || lane_tap_enable == 8'd0), 13) ||
    $past(lane_start && (lane_tap_enable[3] || lane_tap_enable[7] || lane_tap_enable == 8'd0), 14));

  // A lane without a start pulse in the last 14 edges has drained and holds
  // every register.
  lane_still : assert property (@(posedge clock) disable iff (reset) $changed({
      run_count, start_delay, path0_sample, path1_sample, context_bank, context_tap_enable, sequencing, tap_index,
      address_slot, address_enable, address_bank, address_tap, address_active, coefficient_word,
      read_slot, read_enable, read_tap, read_active, sample_held,
      operand_slot, operand_enable, operand_tap, operand_active, operand_sample, coefficient_i, coefficient_q,
      partial_slot, partial_enable, partial_tap, partial_active, partial_i_high, partial_i_low, partial_q_high, partial_q_low,
      product_slot, product_enable, product_tap, product_active, product_i, product_q,
      path0_product_i[0], path0_product_i[1], path0_product_i[2], path0_product_i[3],
      path0_product_q[0], path0_product_q[1], path0_product_q[2], path0_product_q[3], lane_sum_i, lane_sum_q}) |->
    $past(lane_start, 1) || $past(lane_start, 2) || $past(lane_start, 3) || $past(lane_start, 4) || $past(lane_start, 5) ||
    $past(lane_start, 6) || $past(lane_start, 7) || $past(lane_start, 8) || $past(lane_start, 9) || $past(lane_start, 10) ||
    $past(lane_start, 11) || $past(lane_start, 12) || $past(lane_start, 13) || $past(lane_start, 14));

endmodule
