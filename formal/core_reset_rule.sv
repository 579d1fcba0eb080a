// ============================================================================
// core_reset_rule.sv  Synchronized core reset as the block sees it
// ============================================================================

// The proof starts in reset. Every later reset lasts at least 44 cycles,
// the edges that sample the pin low in its minimum length of 40 ns.
module core_reset_rule (
  input wire clock,
  input wire reset
);

  reg       first_cycle  = 1'b1;
  reg [5:0] reset_cycles = 6'd0;

  always @(posedge clock) begin
    first_cycle <= 1'b0;
    if (!reset) begin
      reset_cycles <= 6'd0;
    end else if (reset_cycles != 6'd63) begin
      reset_cycles <= reset_cycles + 6'd1;
    end
  end

  always @(*) begin
    if (first_cycle) begin
      assume (reset);
    end
    if (reset_cycles != 6'd0 && reset_cycles < 6'd44) begin
      assume (reset);
    end
  end

endmodule
