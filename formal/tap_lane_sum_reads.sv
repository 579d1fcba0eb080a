// ============================================================================
// tap_lane_sum_reads.sv  Lane 1 sums against its mutant where combined
// ============================================================================

// History copy A drives lane 1, which holds the mutant's lane sums beside
// its own, and the combiner takes the lane's own sums. The other lanes'
// sums, the memories' read data and the input port's sample fields are
// free.
module tap_lane_sum_reads (
  input wire         clock,
  input wire         reset,
  input wire         scan_enable,

  input wire         sample_valid,
  input wire [11:0]  sample_i,
  input wire [11:0]  sample_q,
  input wire         sample_bank,
  input wire [3:0]   sample_antenna_enable,
  input wire [7:0]   sample_path_enable,
  input wire [7:0]   sample_depth,
  input wire [7:0]   sample_pointer,

  input wire         delay_write_enable,
  input wire         delay_write_bank,
  input wire [2:0]   delay_write_path,
  input wire [7:0]   delay_write_value,

  input wire         coef_write_enable,
  input wire [4:0]   coef_write_address,
  input wire [31:0]  coef_write_data,

  input wire [89:0]  other_sum_i,
  input wire [89:0]  other_sum_q
);

  // ==========================================================================
  // History copy A and lane 1
  // ==========================================================================

  wire [23:0] history_data;
  wire [1:0]  lane_start;
  wire [1:0]  lane_bank;
  wire [15:0] lane_tap_enable;
  wire [3:0]  lane_path_read;

  // Built with COPY = 0
  sample_history history (
    .clock                 (clock),
    .engine_clock          (clock),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .sample_bank           (sample_bank),
    .sample_antenna_enable (sample_antenna_enable),
    .sample_path_enable    (sample_path_enable),
    .sample_depth          (sample_depth),
    .sample_pointer        (sample_pointer),
    .delay_write_enable    (delay_write_enable),
    .delay_write_bank      (delay_write_bank),
    .delay_write_path      (delay_write_path),
    .delay_write_value     (delay_write_value),
    .history_data          (history_data),
    .lane_start            (lane_start),
    .lane_bank             (lane_bank),
    .lane_tap_enable       (lane_tap_enable),
    .lane_path_read        (lane_path_read)
  );

  wire [29:0] lane_sum_i;
  wire [29:0] lane_sum_q;
  wire [29:0] mutant_sum_i;
  wire [29:0] mutant_sum_q;

  // Built with LANE = 1
  tap_lane_mutant lane (
    .clock              (clock),
    .write_clock        (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .lane_start         (lane_start[1]),
    .lane_bank          (lane_bank[1]),
    .lane_tap_enable    (lane_tap_enable[15:8]),
    .lane_path_read     (lane_path_read[3:2]),
    .history_data       (history_data),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .lane_sum_i         (lane_sum_i),
    .lane_sum_q         (lane_sum_q),
    .mutant_sum_i       (mutant_sum_i),
    .mutant_sum_q       (mutant_sum_q)
  );

  // ==========================================================================
  // Combiner
  // ==========================================================================

  // Lane 1's sums enter the combiner only through its pair sums, which load
  // when pair_load is high and take zero for the lane while bit 1 of
  // mask_late is low. Both ports are exposed from the combiner's own nets.
  wire       pair_load;
  wire [3:0] mask_late;

  antenna_combiner combiner (
    .clock                 (clock),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .sample_valid          (sample_valid),
    .sample_antenna_enable (sample_antenna_enable),
    .sample_path_enable    (sample_path_enable),
    .lane_sum_i            ({other_sum_i[89:30], lane_sum_i, other_sum_i[29:0]}),
    .lane_sum_q            ({other_sum_q[89:30], lane_sum_q, other_sum_q[29:0]}),
    .dac_valid             (),
    .dac_i                 (),
    .dac_q                 (),
    .dac_saturated         (),
    .pair_load             (pair_load),
    .mask_late             (mask_late)
  );

  // ==========================================================================
  // Input rules
  // ==========================================================================

  core_reset_rule reset_rule (
    .clock (clock),
    .reset (reset)
  );

  // Taken samples are at least 8 cycles apart.
  reg [2:0] sample_gap = 3'd7;

  always @(posedge clock) begin
    if (sample_valid) begin
      sample_gap <= 3'd0;
    end else if (sample_gap != 3'd7) begin
      sample_gap <= sample_gap + 3'd1;
    end
  end

  always @(*) begin
    if (sample_valid) begin
      assume (sample_gap == 3'd7);
    end
  end

  // ==========================================================================
  // Same start, equal sums where the combiner takes them
  // ==========================================================================

  always @(*) begin
    if ($initstate) begin
      assume (mutant_sum_i == lane_sum_i && mutant_sum_q == lane_sum_q);
    end
    if (pair_load && mask_late[1]) begin
      sums_taken_equal : assert (mutant_sum_i == lane_sum_i && mutant_sum_q == lane_sum_q);
    end
  end

endmodule
