// ============================================================================
// antenna_combiner.sv  Antenna sums, rounding and output register
// ============================================================================

module antenna_combiner #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_enable,

  input  logic                       sample_valid,
  input  logic [3:0]                 sample_antenna_enable,
  input  logic [2*NUM_LANES-1:0]     sample_path_enable,
  input  logic [30*NUM_LANES-1:0]    lane_sum_i,
  input  logic [30*NUM_LANES-1:0]    lane_sum_q,

  output logic                       dac_valid,
  output logic [47:0]                dac_i,
  output logic [47:0]                dac_q,
  output logic [3:0]                 dac_saturated
);

  // Width of the exact sum of all lanes
  function automatic int total_width(int lanes);
    int width;
    int reach;
    width = 30;
    reach = 1;
    while (reach < lanes) begin
      reach = reach * 2;
      width = width + 1;
    end
    return width;
  endfunction

  localparam int       SUM_WIDTH   = total_width(NUM_LANES);
  localparam int       PAIR_WIDTH  = SUM_WIDTH - 1;
  localparam int       QUOTIENT    = SUM_WIDTH - 15;
  localparam int       LAST_EDGE   = 18;
  localparam bit [4:0] BUSY_CYCLES = 5'd27;
  localparam bit [3:0] HOLD_CYCLES = 4'd9;

  // ==========================================================================
  // Combiner clock gate
  // ==========================================================================

  // The gate opens with each sample and stays open until its output has been
  // cleared after the hold time, whether or not any lane runs.
  logic       gated_clock;
  logic [4:0] busy_count;
  logic       clock_enable;

  assign clock_enable = reset | sample_valid | (busy_count != 5'd0);

  clock_gate combiner_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      busy_count <= 5'd0;
    end else if (sample_valid) begin
      busy_count <= BUSY_CYCLES;
    end else if (busy_count != 5'd0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  // ==========================================================================
  // Valid delay line, lane and antenna masks
  // ==========================================================================

  // Bit k is high in the cycle after the sample's edge k.
  logic [LAST_EDGE:1] valid_delay;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LAST_EDGE-1:1], sample_valid};
    end
  end

  // Samples are at least eight cycles apart, so the masks move one stage
  // every eight cycles and arrive in time for the lane sums.
  logic [NUM_LANES-1:0] lane_active;
  logic [NUM_LANES-1:0] mask_early;
  logic [NUM_LANES-1:0] mask_middle;
  logic [NUM_LANES-1:0] mask_late;
  logic [3:0]           antenna_early;
  logic [3:0]           antenna_middle;
  logic [3:0]           antenna_late;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_active[lane] = sample_path_enable[2*lane] | sample_path_enable[2*lane+1];
    end
  end

  // Spacing of samples, which the lane masks and the lanes rely on
  sample_spacing : assert property (@(posedge clock) disable iff (reset) sample_valid |-> valid_delay[7:1] == 7'd0);

  always_ff @(posedge gated_clock) begin
    if (sample_valid) begin
      mask_early    <= lane_active;
      antenna_early <= sample_antenna_enable;
    end
    if (valid_delay[8]) begin
      mask_middle    <= mask_early;
      antenna_middle <= antenna_early;
    end
    if (valid_delay[11]) begin
      mask_late    <= mask_middle;
      antenna_late <= antenna_middle;
    end
  end

  // ==========================================================================
  // Antenna sums
  // ==========================================================================

  // The lanes deliver antenna a in the cycle after edge 12+a. Each antenna
  // passes through pair sums, total and rounding on consecutive edges, and a
  // stopped lane is replaced by zero. A disabled antenna loads none of these
  // registers, so the stale lane sums of its cycle are never added.
  logic signed [29:0]           lane_i [NUM_LANES];
  logic signed [29:0]           lane_q [NUM_LANES];
  logic signed [PAIR_WIDTH-1:0] next_pair_i [2];
  logic signed [PAIR_WIDTH-1:0] next_pair_q [2];
  logic signed [PAIR_WIDTH-1:0] pair_i [2];
  logic signed [PAIR_WIDTH-1:0] pair_q [2];
  logic signed [SUM_WIDTH-1:0]  total_i;
  logic signed [SUM_WIDTH-1:0]  total_q;
  logic                         pair_load;
  logic                         total_load;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_i[lane] = mask_late[lane] ? lane_sum_i[30*lane +: 30] : 30'sd0;
      lane_q[lane] = mask_late[lane] ? lane_sum_q[30*lane +: 30] : 30'sd0;
    end
    for (int pair = 0; pair < 2; pair++) begin
      next_pair_i[pair] = '0;
      next_pair_q[pair] = '0;
      for (int lane = pair; lane < NUM_LANES; lane += 2) begin
        next_pair_i[pair] = next_pair_i[pair] + PAIR_WIDTH'(lane_i[lane]);
        next_pair_q[pair] = next_pair_q[pair] + PAIR_WIDTH'(lane_q[lane]);
      end
    end
  end

  assign pair_load  = (valid_delay[15:12] & antenna_late) != 4'd0;
  assign total_load = (valid_delay[16:13] & antenna_late) != 4'd0;

  always_ff @(posedge gated_clock) begin
    if (pair_load) begin
      pair_i <= next_pair_i;
      pair_q <= next_pair_q;
    end
    if (total_load) begin
      total_i <= SUM_WIDTH'(pair_i[0]) + SUM_WIDTH'(pair_i[1]);
      total_q <= SUM_WIDTH'(pair_q[0]) + SUM_WIDTH'(pair_q[1]);
    end
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // Round half to even on the 15 dropped bits, then clamp to 12 bits.
  localparam logic signed [QUOTIENT:0] OUTPUT_HIGH = 2047;
  localparam logic signed [QUOTIENT:0] OUTPUT_LOW  = -2048;

  function automatic logic [11:0] round_saturate(logic signed [SUM_WIDTH-1:0] total);
    logic signed [QUOTIENT-1:0] quotient;
    logic [14:0]                remainder;
    logic                       round_up;
    logic signed [QUOTIENT:0]   rounded;
    quotient  = total[SUM_WIDTH-1:15];
    remainder = total[14:0];
    round_up  = remainder[14] & ((remainder[13:0] != 14'd0) | quotient[0]);
    rounded   = (QUOTIENT+1)'(quotient) + (QUOTIENT+1)'({1'b0, round_up});
    if (rounded > OUTPUT_HIGH) begin
      return 12'h7FF;
    end else if (rounded < OUTPUT_LOW) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // True where the clamp changes the rounded value.
  function automatic logic saturates(logic signed [SUM_WIDTH-1:0] total);
    logic signed [QUOTIENT-1:0] quotient;
    logic [14:0]                remainder;
    logic                       round_up;
    logic signed [QUOTIENT:0]   rounded;
    quotient  = total[SUM_WIDTH-1:15];
    remainder = total[14:0];
    round_up  = remainder[14] & ((remainder[13:0] != 14'd0) | quotient[0]);
    rounded   = (QUOTIENT+1)'(quotient) + (QUOTIENT+1)'({1'b0, round_up});
    return (rounded > OUTPUT_HIGH) || (rounded < OUTPUT_LOW);
  endfunction

  logic [11:0] rounded_i;
  logic [11:0] rounded_q;
  logic        saturated;
  logic [47:0] early_i;
  logic [47:0] early_q;
  logic [3:0]  early_saturated;

  assign rounded_i = round_saturate(total_i);
  assign rounded_q = round_saturate(total_q);
  assign saturated = saturates(total_i) | saturates(total_q);

  // Every antenna waits here for the output register.
  always_ff @(posedge gated_clock) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (valid_delay[14+antenna] & antenna_late[antenna]) begin
        early_i[12*antenna +: 12] <= rounded_i;
        early_q[12*antenna +: 12] <= rounded_q;
        early_saturated[antenna]  <= saturated;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Without a new sample within eight cycles of the last pulse the outputs
  // read zero from the ninth cycle on. A pulse in that cycle takes precedence.
  // The fields of a disabled antenna are forced to zero, since its pair sums,
  // total and early register hold older values.
  logic [3:0]  hold_count;
  logic [47:0] field_mask;
  logic        output_load;
  logic [47:0] output_i;
  logic [47:0] output_q;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      field_mask[12*antenna +: 12] = {12{antenna_late[antenna]}};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      dac_valid     <= 1'b0;
      dac_saturated <= 4'd0;
      hold_count    <= 4'd0;
    end else if (valid_delay[LAST_EDGE]) begin
      dac_valid     <= 1'b1;
      dac_saturated <= early_saturated & antenna_late;
      hold_count    <= HOLD_CYCLES;
    end else begin
      dac_valid     <= 1'b0;
      dac_saturated <= 4'd0;
      if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  // The data fields load only with a pulse, a clear or the reset, so their
  // fine gate stays closed between samples.
  assign output_load = reset | valid_delay[LAST_EDGE] | (hold_count == 4'd1);
  assign output_i    = (valid_delay[LAST_EDGE] & ~reset) ? early_i & field_mask : 48'd0;
  assign output_q    = (valid_delay[LAST_EDGE] & ~reset) ? early_q & field_mask : 48'd0;

  always_ff @(posedge gated_clock) begin
    if (output_load) begin
      dac_i <= output_i;
      dac_q <= output_q;
    end
  end

  // Saturation flags pulse with dac_valid alone
  saturation_pulse : assert property (@(posedge clock) disable iff (reset) dac_saturated != 4'd0 |-> dac_valid);

  // Outputs hold between pulses or read zero
  output_hold : assert property (@(posedge clock) disable iff (reset) !dac_valid |-> ($stable(dac_i) && $stable(dac_q)) || (dac_i == 48'd0 && dac_q == 48'd0));

endmodule
