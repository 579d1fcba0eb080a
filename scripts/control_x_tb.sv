// ============================================================================
// control_x_tb.sv  Control outputs of the netlist known after reset
// ============================================================================

`timescale 1ns/100fs

module control_x_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  real core_period_ns = 0.8889;
  real reg_period_ns  = 10.0;
  real reset_ns       = 40.0;
  int  idle_cycles    = 400;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        dac_valid;
  logic [47:0] dac_i;
  logic [47:0] dac_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [7:0]  scan_out;

  matelasse dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .adc_valid    (1'b0),
    .adc_i        (12'd0),
    .adc_q        (12'd0),
    .dac_valid    (dac_valid),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .timebase_hop (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
    join_none
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  bit released = 1'b0;
  int unknown  = 0;
  int checked  = 0;
  int early    = 0;

  task automatic check_outputs(string where);
    if ($isunknown({dac_valid, reg_ack, reg_error})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("UNKNOWN at %0.3f ns (%s): dac_valid %b reg_ack %b reg_error %b",
                 $realtime, where, dac_valid, reg_ack, reg_error);
      end
    end
  endtask

  always @(dac_valid or reg_ack or reg_error) begin
    if (released) check_outputs("change");
  end

  always @(negedge clk_core) begin
    if (released) begin
      check_outputs("clk_core");
      checked++;
    end else if ($isunknown({dac_valid, reg_ack, reg_error})) begin
      early++;
    end
  end

  initial begin
    wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
    released = 1'b1;
    check_outputs("release");
    repeat (idle_cycles) @(posedge clk_reg);
    $display("FIGURE control_x_core_cycles %0d", checked);
    $display("FIGURE control_x_unknown_in_reset %0d", early);
    $display("FIGURE control_x_unknown_samples %0d", unknown);
    // A start that is not unknown would make the run prove nothing.
    if (early == 0) begin
      $error("control outputs were never unknown during reset");
    end else if (unknown != 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("CONTROL X PASS");
    end
    $finish;
  end

endmodule
