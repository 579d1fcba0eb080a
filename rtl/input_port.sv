// ============================================================================
// input_port.sv  Converter input register and step state
// ============================================================================

module input_port #(
  parameter int HISTORY_DEPTH = 256,
  localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH)
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  input  logic        swap,
  input  logic        swap_bank,
  input  logic [15:0] swap_length,
  input  logic [3:0]  swap_antenna_enable,
  input  logic [7:0]  swap_path_enable,

  output logic        step_active,
  output logic        sample_error,

  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_bank,
  output logic [3:0]  sample_antenna_enable,
  output logic [7:0]  sample_path_enable,
  output logic [HISTORY_BITS-1:0] sample_depth,
  output logic [HISTORY_BITS-1:0] sample_pointer
);

  // ==========================================================================
  // Sample acceptance
  // ==========================================================================

  logic [2:0]  slot;
  logic [2:0]  spacing;
  logic        first_pending;
  logic        on_slot;
  logic        spacing_clear;
  logic        taken;
  logic        missed;
  logic        align;

  assign on_slot       = slot == 3'd0;
  assign spacing_clear = spacing == 3'd0;

  // The first sample of a step aligns the slot counter. It is refused while a
  // sample taken less than eight cycles before is still in its history slots,
  // because the two would collide in the history memory and the lanes.
  always_comb begin
    if (first_pending) begin
      taken  = step_active & adc_valid & spacing_clear;
      missed = step_active & adc_valid & ~spacing_clear;
    end else begin
      taken  = step_active & adc_valid & on_slot;
      missed = step_active & (adc_valid ^ on_slot);
    end
  end

  assign align = adc_valid & (~step_active | first_pending);

  // Slot counter
  always_ff @(posedge clock) begin
    if (reset) begin
      slot <= 3'd0;
    end else if (align) begin
      slot <= 3'd1;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spacing <= 3'd0;
    end else if (taken) begin
      spacing <= 3'd7;
    end else if (!spacing_clear) begin
      spacing <= spacing - 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_error <= 1'b0;
    end else begin
      sample_valid <= taken;
      sample_error <= missed;
    end
  end

  // ==========================================================================
  // Step state
  // ==========================================================================

  logic [15:0]             remaining;
  logic [HISTORY_BITS-1:0] step_depth;
  logic [HISTORY_BITS-1:0] write_pointer;
  logic        step_bank;
  logic [3:0]  step_antenna_enable;
  logic [7:0]  step_path_enable;

  // A sample taken in the swap cycle still belongs to the old step.
  always_ff @(posedge clock) begin
    if (reset) begin
      step_active   <= 1'b0;
      first_pending <= 1'b0;
      remaining     <= 16'd0;
      step_depth    <= '0;
    end else if (swap) begin
      step_active   <= swap_length != 16'd0;
      first_pending <= 1'b1;
      remaining     <= swap_length;
      step_depth    <= '0;
    end else if (taken) begin
      step_active   <= remaining != 16'd1;
      first_pending <= 1'b0;
      remaining     <= remaining - 16'd1;
      step_depth    <= step_depth + HISTORY_BITS'(step_depth != HISTORY_BITS'(HISTORY_DEPTH - 1));
    end
  end

  // Step cleared by the core reset
  step_cleared : assert property (@(posedge clock) disable iff (reset) $past(reset) |-> !step_active && remaining == 16'd0 && step_depth == '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      step_bank           <= 1'b0;
      step_antenna_enable <= 4'd0;
      step_path_enable    <= 8'd0;
    end else if (swap) begin
      step_bank           <= swap_bank;
      step_antenna_enable <= swap_antenna_enable;
      step_path_enable    <= swap_path_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (taken) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ==========================================================================
  // Sample register
  // ==========================================================================

  logic gated_clock;

  clock_gate sample_clock_gate (
    .clock       (clock),
    .enable      (taken | reset),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Loaded only by a taken sample, and held for the history and the lanes
  // until the next one.
  always_ff @(posedge gated_clock) begin
    sample_i              <= adc_i;
    sample_q              <= adc_q;
    sample_bank           <= step_bank;
    sample_antenna_enable <= step_antenna_enable;
    sample_path_enable    <= step_path_enable;
    sample_depth          <= step_depth;
    sample_pointer        <= write_pointer;
  end

endmodule
