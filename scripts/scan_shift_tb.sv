// ============================================================================
// scan_shift_tb.sv  Shift of a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int CHAINS = 8;

  real core_period_ns = 10.0;
  real reg_period_ns  = 10.0;
  int  pattern_bits   = 128;
  int  length   [CHAINS];
  int  inverts  [CHAINS];
  int  on_reg   [CHAINS];

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              clk_core = 1'b0;
  logic              clk_reg  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               dac_valid;
  wire  [47:0]       dac_i;
  wire  [47:0]       dac_q;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire               reg_error;

  matelasse dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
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
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // One chain
  // --------------------------------------------------------------------------

  int failures = 0;

  // Each bit goes in at a falling edge, so the chain's last flop shows it
  // at the falling edge that follows the chain's length in rising edges.
  task automatic shift_chain(int chain);
    bit [31:0] lfsr = 32'h1D87_2B41 ^ (chain * 32'h0101_0101);
    bit        sent [$];
    int        compared = 0;
    int        errors   = 0;
    logic      expected;
    for (int cycle = 0; cycle < length[chain] + pattern_bits; cycle++) begin
      if (on_reg[chain] != 0) @(negedge clk_reg);
      else                    @(negedge clk_core);
      if (cycle >= length[chain]) begin
        expected = sent[cycle - length[chain]] ^ inverts[chain][0];
        compared++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 4) begin
            $display("MISMATCH chain %0d bit %0d: scan_out %b, expected %b",
                     chain, cycle - length[chain], scan_out[chain], expected);
          end
        end
      end
      sent.push_back(lfsr[0]);
      scan_in[chain] = lfsr[0];
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    $display("CHAIN %0d length %0d compared %0d errors %0d", chain, length[chain], compared, errors);
    if (errors != 0) failures++;
  endtask

  // --------------------------------------------------------------------------
  // Clocks at the shift period
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), inverts[chain]) ||
          !$value$plusargs($sformatf("on_reg%0d=%%d", chain), on_reg[chain])) begin
        $fatal(1, "chain %0d has no length, inversion or clock", chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    if (failures != 0) begin
      $error("%0d scan chains failed to shift", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
