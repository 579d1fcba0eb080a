// ============================================================================
// matelasse.sv  Channel-sounding reflector emulator top level
// ============================================================================

module matelasse #(
  parameter int NUM_LANES     = 4,
  parameter int HISTORY_DEPTH = 256,
  parameter bit SCHEDULE_GATE = 1'b0
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // input samples
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  // antenna streams
  output logic        dac_valid,
  output logic [47:0] dac_i,
  output logic [47:0] dac_q,

  // timebase
  input  logic        timebase_hop,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // scan
  input  logic        scan_en,
  // The layout flow stitches the chains and rewires both scan buses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NUM_COPIES   = (NUM_LANES + 1) / 2;
  localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH);

  assign scan_out = 8'h00;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic register_reset;

  reset_synchronizer u_core_reset (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  reset_synchronizer u_register_reset (
    .clock   (clk_reg),
    .reset_n (rst_reg_n),
    .reset   (register_reset)
  );

  // ==========================================================================
  // Register port and crossing
  // ==========================================================================

  logic        request_level;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        done_level;
  logic [31:0] response_read_data;
  logic        response_error;

  register_port u_register_port (
    .clock              (clk_reg),
    .reset              (register_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_level         (done_level),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .core_in_reset      (core_reset)
  );

  logic        access_write;
  logic [31:0] access_write_data;
  logic        control_access;
  logic [5:0]  control_address;
  logic        control_done;
  logic [31:0] control_read_data;
  logic        control_error;
  logic        schedule_request;
  logic [7:0]  schedule_address;
  logic        schedule_grant;
  logic [31:0] schedule_read_data;
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_grant;
  logic [63:0] table_read_data;

  logic        access_failed;
  logic [11:0] failed_address;

  table_access u_table_access (
    .clock              (clk_core),
    .reset              (core_reset),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .done_level         (done_level),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .access_failed      (access_failed),
    .failed_address     (failed_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .control_access     (control_access),
    .control_address    (control_address),
    .control_done       (control_done),
    .control_read_data  (control_read_data),
    .control_error      (control_error),
    .schedule_request   (schedule_request),
    .schedule_address   (schedule_address),
    .schedule_grant     (schedule_grant),
    .schedule_read_data (schedule_read_data),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_grant        (table_grant),
    .table_read_data    (table_read_data)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic       running;
  logic       step_active;
  logic       bank_ready;
  logic       active_bank;
  logic [7:0] schedule_pointer;
  logic       late_strobe;
  logic       sample_error;
  logic       start;
  logic       stop;
  logic [7:0] schedule_last;
  logic [3:0] antenna_enable;
  logic [7:0] path_enable;
  logic       carrier_table;
  logic [3:0] dac_saturated;

  control_registers u_control_registers (
    .clock             (clk_core),
    .reset             (core_reset),
    .access            (control_access),
    .access_write      (access_write),
    .access_address    (control_address),
    .access_write_data (access_write_data[7:0]),
    .access_done       (control_done),
    .access_read_data  (control_read_data),
    .access_error      (control_error),
    .running           (running),
    .step_active       (step_active),
    .bank_ready        (bank_ready),
    .active_bank       (active_bank),
    .schedule_pointer  (schedule_pointer),
    .late_strobe       (late_strobe),
    .sample_error      (sample_error),
    .antenna_saturated (dac_saturated),
    .access_failed     (access_failed),
    .failed_address    (failed_address),
    .start             (start),
    .stop              (stop),
    .schedule_last     (schedule_last),
    .antenna_enable    (antenna_enable),
    .path_enable       (path_enable),
    .carrier_table     (carrier_table)
  );

  // ==========================================================================
  // Hop sequencer
  // ==========================================================================

  logic        swap;
  logic        swap_bank;
  logic [15:0] swap_length;
  logic [3:0]  swap_antenna_enable;
  logic [7:0]  swap_path_enable;
  logic        fill_start;
  logic [6:0]  fill_channel;
  logic [1:0]  fill_snapshot;
  logic        fill_carrier_table;
  logic        fill_bank;
  logic        fill_done;

  hop_sequencer #(
    .SCHEDULE_GATE (SCHEDULE_GATE)
  ) u_hop_sequencer (
    .clock               (clk_core),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .timebase_hop        (timebase_hop),
    .start               (start),
    .stop                (stop),
    .schedule_last       (schedule_last),
    .antenna_enable      (antenna_enable),
    .path_enable         (path_enable),
    .carrier_table       (carrier_table),
    .running             (running),
    .bank_ready          (bank_ready),
    .active_bank         (active_bank),
    .schedule_pointer    (schedule_pointer),
    .late_strobe         (late_strobe),
    .schedule_request    (schedule_request),
    .schedule_write      (access_write),
    .schedule_address    (schedule_address),
    .schedule_write_data (access_write_data),
    .schedule_grant      (schedule_grant),
    .schedule_read_data  (schedule_read_data),
    .swap                (swap),
    .swap_bank           (swap_bank),
    .swap_length         (swap_length),
    .swap_antenna_enable (swap_antenna_enable),
    .swap_path_enable    (swap_path_enable),
    .fill_start          (fill_start),
    .fill_channel        (fill_channel),
    .fill_snapshot       (fill_snapshot),
    .fill_carrier_table  (fill_carrier_table),
    .fill_bank           (fill_bank),
    .fill_done           (fill_done)
  );

  // ==========================================================================
  // Coefficient engine
  // ==========================================================================

  logic                 engine_clock;
  logic [NUM_LANES-1:0] coef_write_enable;
  logic [4:0]           coef_write_address;
  logic [31:0]          coef_write_data;
  logic                 delay_write_enable;
  logic                 delay_write_bank;
  logic [2:0]           delay_write_path;
  logic [HISTORY_BITS-1:0] delay_write_value;

  coefficient_engine #(
    .NUM_LANES     (NUM_LANES),
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_coefficient_engine (
    .clock              (clk_core),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .fill_start         (fill_start),
    .fill_channel       (fill_channel),
    .fill_snapshot      (fill_snapshot),
    .fill_carrier_table (fill_carrier_table),
    .fill_bank          (fill_bank),
    .swap               (swap),
    .fill_done          (fill_done),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_grant        (table_grant),
    .table_read_data    (table_read_data),
    .engine_clock       (engine_clock),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .delay_write_enable (delay_write_enable),
    .delay_write_bank   (delay_write_bank),
    .delay_write_path   (delay_write_path),
    .delay_write_value  (delay_write_value)
  );

  // ==========================================================================
  // Input port
  // ==========================================================================

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_bank;
  logic [3:0]  sample_antenna_enable;
  logic [7:0]  sample_path_enable;
  logic [HISTORY_BITS-1:0] sample_depth;
  logic [HISTORY_BITS-1:0] sample_pointer;

  input_port #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_input_port (
    .clock                 (clk_core),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .adc_valid             (adc_valid),
    .adc_i                 (adc_i),
    .adc_q                 (adc_q),
    .swap                  (swap),
    .swap_bank             (swap_bank),
    .swap_length           (swap_length),
    .swap_antenna_enable   (swap_antenna_enable),
    .swap_path_enable      (swap_path_enable),
    .step_active           (step_active),
    .sample_error          (sample_error),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .sample_bank           (sample_bank),
    .sample_antenna_enable (sample_antenna_enable),
    .sample_path_enable    (sample_path_enable),
    .sample_depth          (sample_depth),
    .sample_pointer        (sample_pointer)
  );

  // ==========================================================================
  // History copies
  // ==========================================================================

  // Copy c serves lanes 2c and 2c+1, so lane k finds its own bits at index k.
  logic [24*NUM_COPIES-1:0] history_data;
  logic [2*NUM_COPIES-1:0]  lane_start;
  logic [2*NUM_COPIES-1:0]  lane_bank;
  logic [16*NUM_COPIES-1:0] lane_tap_enable;
  logic [4*NUM_COPIES-1:0]  lane_path_read;

  for (genvar copy = 0; copy < NUM_COPIES; copy++) begin : histories
    sample_history #(
      .COPY          (copy),
      .HISTORY_DEPTH (HISTORY_DEPTH)
    ) u_history (
      .clock                 (clk_core),
      .engine_clock          (engine_clock),
      .reset                 (core_reset),
      .scan_enable           (scan_en),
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
      .history_data          (history_data[24*copy +: 24]),
      .lane_start            (lane_start[2*copy +: 2]),
      .lane_bank             (lane_bank[2*copy +: 2]),
      .lane_tap_enable       (lane_tap_enable[16*copy +: 16]),
      .lane_path_read        (lane_path_read[4*copy +: 4])
    );
  end

  // ==========================================================================
  // Tap lanes
  // ==========================================================================

  logic [30*NUM_LANES-1:0] lane_sum_i;
  logic [30*NUM_LANES-1:0] lane_sum_q;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
    tap_lane #(
      .LANE (lane)
    ) u_lane (
      .clock              (clk_core),
      .write_clock        (engine_clock),
      .reset              (core_reset),
      .scan_enable        (scan_en),
      .lane_start         (lane_start[lane]),
      .lane_bank          (lane_bank[lane]),
      .lane_tap_enable    (lane_tap_enable[8*lane +: 8]),
      .lane_path_read     (lane_path_read[2*lane +: 2]),
      .history_data       (history_data[24*(lane/2) +: 24]),
      .coef_write_enable  (coef_write_enable[lane]),
      .coef_write_address (coef_write_address),
      .coef_write_data    (coef_write_data),
      .lane_sum_i         (lane_sum_i[30*lane +: 30]),
      .lane_sum_q         (lane_sum_q[30*lane +: 30])
    );
  end

  // ==========================================================================
  // Antenna combiner
  // ==========================================================================

  antenna_combiner #(
    .NUM_LANES (NUM_LANES)
  ) u_combiner (
    .clock                 (clk_core),
    .reset                 (core_reset),
    .scan_enable           (scan_en),
    .sample_valid          (sample_valid),
    .sample_antenna_enable (sample_antenna_enable),
    .sample_path_enable    (sample_path_enable[2*NUM_LANES-1:0]),
    .lane_sum_i            (lane_sum_i),
    .lane_sum_q            (lane_sum_q),
    .dac_valid             (dac_valid),
    .dac_i                 (dac_i),
    .dac_q                 (dac_q),
    .dac_saturated         (dac_saturated)
  );

  // A disabled antenna reads zero at the pulse of each sample, 19 edges
  // after the sample leaves the input register.
  for (genvar antenna = 0; antenna < 4; antenna++) begin : antenna_checks
    antenna_zero : assert property (@(posedge clk_core) disable iff (core_reset) $past(sample_valid && !sample_antenna_enable[antenna], 19) |-> {dac_i[12*antenna +: 12], dac_q[12*antenna +: 12]} == 24'd0);
  end

endmodule
