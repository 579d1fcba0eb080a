// ============================================================================
// core_reset_rule.sv  Synchronized core reset as the block sees it
// ============================================================================

// The proof starts in reset. The block's reset lasts at least 44 cycles,
// and the proof takes any reset from one cycle on, which includes it.
module core_reset_rule (
  input wire clock,
  input wire reset
);

  reg first_cycle = 1'b1;

  always @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always @(*) begin
    if (first_cycle) begin
      assume (reset);
    end
  end

endmodule
