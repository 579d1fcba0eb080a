// ============================================================================
// tap_lane_sum_outputs.sv  Lane outputs against the lane-sum mutant
// ============================================================================

// The mutant changes only the load condition of the lane sums, and no other
// register of the lane reads them. The two copies therefore share every
// other register, and the mutant's lane sums start from the same value as
// the original's.
module tap_lane_sum_outputs (
  input wire        clock,
  input wire        reset,
  input wire        scan_enable,
  input wire        lane_start,
  input wire        lane_bank,
  input wire [7:0]  lane_tap_enable,
  input wire [1:0]  lane_path_read,
  input wire [23:0] history_data,
  input wire        coef_write_enable,
  input wire [4:0]  coef_write_address,
  input wire [31:0] coef_write_data
);

  wire [29:0] lane_sum_i;
  wire [29:0] lane_sum_q;
  wire [29:0] mutant_sum_i;
  wire [29:0] mutant_sum_q;

  // Lane 1, built with LANE = 1
  tap_lane_mutant lane (
    .clock              (clock),
    .write_clock        (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .lane_start         (lane_start),
    .lane_bank          (lane_bank),
    .lane_tap_enable    (lane_tap_enable),
    .lane_path_read     (lane_path_read),
    .history_data       (history_data),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .lane_sum_i         (lane_sum_i),
    .lane_sum_q         (lane_sum_q),
    .mutant_sum_i       (mutant_sum_i),
    .mutant_sum_q       (mutant_sum_q)
  );

  core_reset_rule reset_rule (
    .clock (clock),
    .reset (reset)
  );

  // Same start, equal outputs
  always @(*) begin
    if ($initstate) begin
      assume (mutant_sum_i == lane_sum_i && mutant_sum_q == lane_sum_q);
    end
    lane_sums_equal : assert (mutant_sum_i == lane_sum_i && mutant_sum_q == lane_sum_q);
  end

endmodule
