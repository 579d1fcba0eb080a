// ============================================================================
// cordic.sv  Pipelined rotation of a gain by minus a phase
// ============================================================================

module cordic (
  input  logic        clock,
  input  logic        reset,
  input  logic        cancel,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic [15:0] in_gain_i,
  input  logic [15:0] in_gain_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ITERATIONS       = 16;
  localparam int STAGE_ITERATIONS = 1;
  localparam int STAGES           = ITERATIONS / STAGE_ITERATIONS;

  // Arctangent of 2^-i in units of 2^-20 turn, rounded
  localparam logic [19:0] ANGLE [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  // Bits that the angle before iteration i can need. The angle path depends
  // only on the 14 phase bits below the quadrant, and over all 2^14 of them
  // it stays within these widths, so only these bits of each angle register
  // are read.
  localparam int ANGLE_WIDTH [ITERATIONS+1] = '{
    19, 18, 18, 17, 16, 15, 14, 13, 12,
    11, 10, 9,  8,  7,  6,  5,  4
  };

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
  } point_t;

  // The angle path runs one stage ahead of x and y, so that each stage
  // starts with the directions of its own iterations in flip-flops.
  typedef struct packed {
    point_t                      point;
    logic [STAGE_ITERATIONS-1:0] negative;
    logic signed [19:0]          angle;
  } stage_t;

  // ==========================================================================
  // Iteration and saturation
  // ==========================================================================

  function automatic point_t rotate(point_t value, logic negative, int shift);
    point_t result;
    if (negative) begin
      result.x = value.x + (value.y >>> shift);
      result.y = value.y - (value.x >>> shift);
    end else begin
      result.x = value.x - (value.y >>> shift);
      result.y = value.y + (value.x >>> shift);
    end
    return result;
  endfunction

  function automatic stage_t look_ahead(point_t point, logic signed [19:0] angle, int first);
    stage_t result;
    result.point = point;
    for (int step = 0; step < STAGE_ITERATIONS; step++) begin
      result.negative[step] = angle[19];
      if (first + step < ITERATIONS) begin
        if (angle[19]) begin
          angle = angle + ANGLE[first+step];
        end else begin
          angle = angle - ANGLE[first+step];
        end
      end
    end
    result.angle = angle;
    return result;
  endfunction

  function automatic logic signed [19:0] narrow(logic signed [19:0] angle, int width);
    int shift;
    shift = 20 - width;
    return (angle <<< shift) >>> shift;
  endfunction

  function automatic stage_t advance(stage_t value, int first);
    point_t point;
    int     next;
    point = value.point;
    for (int step = 0; step < STAGE_ITERATIONS; step++) begin
      point = rotate(point, value.negative[step], first + step);
    end
    next = first + STAGE_ITERATIONS;
    return look_ahead(point, narrow(value.angle, ANGLE_WIDTH[next]), next);
  endfunction

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767) begin
      result = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  // Bit 0 is the quadrant stage, bits 1 to STAGES the iteration stages and
  // bit STAGES+1 the saturated output.
  logic [STAGES+1:0] valid;

  always_ff @(posedge clock) begin
    if (reset || cancel) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES+1];

  // ==========================================================================
  // Quadrant correction
  // ==========================================================================

  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  point_t             corrected;
  logic signed [19:0] start_angle;

  assign gain_i = 18'(signed'(in_gain_i));
  assign gain_q = 18'(signed'(in_gain_q));

  always_comb begin
    case (in_phase[15:14])
      2'd0: begin
        corrected.x = gain_i;
        corrected.y = gain_q;
      end
      2'd1: begin
        corrected.x = gain_q;
        corrected.y = -gain_i;
      end
      2'd2: begin
        corrected.x = -gain_i;
        corrected.y = -gain_q;
      end
      default: begin
        corrected.x = -gain_q;
        corrected.y = gain_i;
      end
    endcase
  end

  assign start_angle = 20'sd0 - signed'({2'b00, in_phase[13:0], 4'b0000});

  // ==========================================================================
  // Iteration stages
  // ==========================================================================

  stage_t stage [STAGES+1];
  stage_t stage_result [STAGES];

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    assign stage_result[index] = advance(stage[index], index * STAGE_ITERATIONS);
  end

  always_ff @(posedge clock) begin
    if (in_valid) begin
      stage[0] <= look_ahead(corrected, start_angle, 0);
    end
    for (int index = 0; index < STAGES; index++) begin
      if (valid[index]) begin
        stage[index+1] <= stage_result[index];
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (valid[STAGES]) begin
      out_i <= saturate(stage[STAGES].point.x);
      out_q <= saturate(stage[STAGES].point.y);
    end
  end

endmodule
