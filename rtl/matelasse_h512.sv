// ============================================================================
// matelasse_h512.sv  Deep-history derivative, 512 samples a copy
// ============================================================================

module matelasse_h512 (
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The schedule macro's clock is gated as well, because the two more
  // macros take their place in the power budget.
  matelasse #(
    .HISTORY_DEPTH (512),
    .SCHEDULE_GATE (1'b1)
  ) u_core (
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

endmodule
