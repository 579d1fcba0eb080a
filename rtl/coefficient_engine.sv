// ============================================================================
// coefficient_engine.sv  Path table, phase and coefficient fill
// ============================================================================

module coefficient_engine #(
  parameter int NUM_LANES     = 4,
  parameter int HISTORY_DEPTH = 256,
  localparam int HISTORY_BITS = $clog2(HISTORY_DEPTH)
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 scan_enable,

  // fill requests from the hop sequencer
  input  logic                 fill_start,
  input  logic [6:0]           fill_channel,
  input  logic [1:0]           fill_snapshot,
  input  logic                 fill_carrier_table,
  input  logic                 fill_bank,
  input  logic                 swap,
  output logic                 fill_done,

  // register access to the path table
  input  logic                 table_request,
  input  logic                 table_write,
  input  logic [6:0]           table_address,
  input  logic [63:0]          table_write_data,
  output logic                 table_grant,
  output logic [63:0]          table_read_data,

  // gated clock of the engine and its write ports
  output logic                 engine_clock,

  // coefficient stores
  output logic [NUM_LANES-1:0] coef_write_enable,
  output logic [4:0]           coef_write_address,
  output logic [31:0]          coef_write_data,

  // history delay registers
  output logic                 delay_write_enable,
  output logic                 delay_write_bank,
  output logic [2:0]           delay_write_path,
  output logic [HISTORY_BITS-1:0] delay_write_value
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int TAPS     = 8 * NUM_LANES;
  localparam int CHANNELS = 128;

  // Radix-4 digits of the delay, and the partial product rows that the
  // first multiplier stage leaves in carry-save form
  localparam int DIGITS       = 16;
  localparam int PRODUCT_ROWS = 4;

  // The delay word holds 32 - HISTORY_BITS fractional bits and the carrier
  // 26, so the 16 phase bits start 42 - HISTORY_BITS bits up the product.
  localparam int PHASE_SHIFT = 42 - HISTORY_BITS;

  // Cycles from the swap pulse to the first write into the released bank
  localparam int RELEASE_CYCLES = 16;

  // A tap issued in cycle c writes its delay in cycle c+4 and its
  // coefficient in cycle c+24, so the release wait only holds back the issue.
  localparam int DELAY_WRITE_LATENCY = 4;
  localparam int RELEASE_WAIT        = RELEASE_CYCLES - DELAY_WRITE_LATENCY - 1;

  // ==========================================================================
  // Carrier frequency table
  // ==========================================================================

  // Carrier of channel c in turns per sample, rounded to 26 fractional bits:
  // (2402 + c) * 8 / 1125 at 140.625 MS/s and (2402 + c) * 8 / 1250 at
  // 156.25 MS/s. The divisor is the sample rate in units of 62.5 kHz.
  function automatic logic [CHANNELS-1:0][30:0] carrier_table(int divisor);
    logic [CHANNELS-1:0][30:0] table_value;
    logic [63:0]               numerator;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      numerator            = (64'(2402 + channel) << 30) + 64'(divisor / 2);
      table_value[channel] = 31'(numerator / 64'(divisor));
    end
    return table_value;
  endfunction

  localparam logic [CHANNELS-1:0][30:0] CARRIER_140M = carrier_table(2250);
  localparam logic [CHANNELS-1:0][30:0] CARRIER_156M = carrier_table(2500);

  // ==========================================================================
  // Engine clock gate
  // ==========================================================================

  logic engine_busy;
  logic clock_enable;

  // The gate is open during reset so that the synchronous reset reaches
  // every register, and on the request inputs so that their first cycle is
  // seen while the engine is stopped.
  assign clock_enable = reset || fill_start || swap || table_request || engine_busy;

  clock_gate u_engine_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clock (engine_clock)
  );

  // ==========================================================================
  // Fill control
  // ==========================================================================

  logic [6:0]  channel;
  logic        table_select;
  logic [1:0]  snapshot;
  logic        bank;
  logic        frequency_load;
  logic [30:0] frequency;
  logic        triple_load;
  logic [32:0] frequency_triple;
  logic        fill_pending;
  logic        issue_pending;
  logic [4:0]  issue_tap;
  logic [3:0]  release_count;
  logic        engine_issue;
  logic        last_write;

  always_ff @(posedge engine_clock) begin
    if (fill_start) begin
      channel      <= fill_channel;
      table_select <= fill_carrier_table;
      snapshot     <= fill_snapshot;
      bank         <= fill_bank;
    end
  end

  // The frequency and its triple settle before the first path-table word of
  // the fill reaches the multiplier.
  always_ff @(posedge engine_clock) begin
    if (reset) begin
      frequency_load <= 1'b0;
      triple_load    <= 1'b0;
    end else begin
      frequency_load <= fill_start;
      triple_load    <= frequency_load;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (frequency_load) begin
      frequency <= table_select ? CARRIER_156M[channel] : CARRIER_140M[channel];
    end
  end

  always_ff @(posedge engine_clock) begin
    if (triple_load) begin
      frequency_triple <= 33'(frequency) + 33'({frequency, 1'b0});
    end
  end

  // A new start wins over the last write of the fill it aborts.
  always_ff @(posedge engine_clock) begin
    if (reset) begin
      fill_pending <= 1'b0;
    end else if (fill_start) begin
      fill_pending <= 1'b1;
    end else if (last_write) begin
      fill_pending <= 1'b0;
    end
  end

  // Release wait
  always_ff @(posedge engine_clock) begin
    if (reset) begin
      release_count <= 4'd0;
    end else if (swap) begin
      release_count <= 4'(RELEASE_WAIT);
    end else if (release_count != 4'd0) begin
      release_count <= release_count - 4'd1;
    end
  end

  // Tap issue, one path-table read a cycle
  assign engine_issue = issue_pending && (release_count == 4'd0) && !fill_start;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      issue_pending <= 1'b0;
      issue_tap     <= 5'd0;
    end else if (fill_start) begin
      issue_pending <= 1'b1;
      issue_tap     <= 5'd0;
    end else if (engine_issue) begin
      issue_pending <= (issue_tap != 5'(TAPS - 1));
      issue_tap     <= issue_tap + 5'd1;
    end
  end

  // ==========================================================================
  // Path table and arbitration
  // ==========================================================================

  // The engine has the path table whenever it issues. A register access is
  // taken in the next cycle without an issue, one access at a time.
  logic        table_accept;
  logic        access_issued;
  logic        access_pending;
  logic        access_pending_read;
  logic        read_issued;
  logic        read_pending;
  logic [4:0]  read_tap;
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  assign table_accept = table_request && !engine_issue && !access_issued && !access_pending && !table_grant;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= engine_issue || table_accept;
      memory_write  <= table_accept && table_write;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (engine_issue) begin
      memory_address <= {snapshot, issue_tap};
    end else if (table_accept) begin
      memory_address <= table_address;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (table_accept && table_write) begin
      memory_write_data <= table_write_data;
    end
  end

  sram_128x64 u_path_table (
    .clock        (engine_clock),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  // Path-table accesses, by a pending fill or an open register access, and
  // writes by the register port alone
  path_table_slots : assert property (@(posedge clock) disable iff (reset) clock_enable && memory_enable |-> $past(fill_pending || table_request));
  path_table_write : assert property (@(posedge clock) disable iff (reset) clock_enable && memory_write |-> $past(table_request && table_write));

  // Read tracking
  always_ff @(posedge engine_clock) begin
    if (reset) begin
      read_issued         <= 1'b0;
      read_pending        <= 1'b0;
      access_issued       <= 1'b0;
      access_pending      <= 1'b0;
      access_pending_read <= 1'b0;
    end else begin
      read_issued         <= engine_issue;
      read_pending        <= read_issued && !fill_start;
      access_issued       <= table_accept;
      access_pending      <= access_issued;
      access_pending_read <= access_issued && !memory_write;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (read_issued) begin
      read_tap <= memory_address[4:0];
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Both capture registers take the macro outputs with no logic ahead of them.
  logic        capture_valid;
  logic [4:0]  capture_tap;
  logic [63:0] capture_word;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_pending && !fill_start;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (read_pending) begin
      capture_tap  <= read_tap;
      capture_word <= memory_read_data;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (access_pending_read) begin
      table_read_data <= memory_read_data;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      table_grant <= 1'b0;
    end else begin
      table_grant <= access_pending;
    end
  end

  // ==========================================================================
  // Delay writes
  // ==========================================================================

  // The antenna-0 word of each path carries the path's sample delay. The
  // data registers skip the abort term to keep fill_start's fan-out small.
  logic delay_tap;

  assign delay_tap = capture_valid && (capture_tap[1:0] == 2'd0);

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      delay_write_enable <= 1'b0;
    end else begin
      delay_write_enable <= delay_tap && !fill_start;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (delay_tap) begin
      delay_write_bank  <= bank;
      delay_write_path  <= capture_tap[4:2];
      delay_write_value <= capture_word[63 -: HISTORY_BITS];
    end
  end

  // ==========================================================================
  // Phase multiplier
  // ==========================================================================

  // The phase is the 16 bits of frequency x delay from PHASE_SHIFT up (49:34
  // for 8.24 delays), truncated to the low 50 bits of the product. The first stage selects one row for each radix-4
  // digit of the delay from the frequency and its triple and reduces the
  // sixteen rows to four in carry-save adders. The second stage adds them.
  function automatic logic [DIGITS-1:0][49:0] product_rows(
    logic [31:0] delay,
    logic [30:0] single,
    logic [32:0] triple
  );
    logic [DIGITS-1:0][49:0] rows;
    for (int digit = 0; digit < DIGITS; digit++) begin
      case (delay[2*digit +: 2])
        2'd0: begin
          rows[digit] = '0;
        end
        2'd1: begin
          rows[digit] = 50'(single) << (2 * digit);
        end
        2'd2: begin
          rows[digit] = 50'(single) << (2 * digit + 1);
        end
        default: begin
          rows[digit] = 50'(triple) << (2 * digit);
        end
      endcase
    end
    return rows;
  endfunction

  function automatic logic [49:0] majority(logic [49:0] first, logic [49:0] second, logic [49:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  // The carry rows start above the bits that the rows before them fill, so
  // the low 6, 19 and 28 bits of the last three rows are always zero and are
  // not kept.
  typedef struct packed {
    logic [49:0]  row_0;
    logic [49:6]  row_1;
    logic [49:19] row_2;
    logic [49:28] row_3;
  } product_t;

  // Each pass replaces every group of three rows with their sum and carry
  // rows: 16, 11, 8, 6 and then 4 rows.
  function automatic product_t reduce_rows(logic [DIGITS-1:0][49:0] rows);
    logic [DIGITS-1:0][49:0] level;
    logic [DIGITS-1:0][49:0] next;
    int                      count;
    int                      groups;
    product_t                result;
    level = rows;
    count = DIGITS;
    for (int pass = 0; pass < DIGITS; pass++) begin
      if (count > PRODUCT_ROWS) begin
        groups = count / 3;
        next   = '0;
        for (int group = 0; group < DIGITS / 3; group++) begin
          if (group < groups) begin
            next[2*group]   = level[3*group] ^ level[3*group+1] ^ level[3*group+2];
            next[2*group+1] = majority(level[3*group], level[3*group+1], level[3*group+2]) << 1;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < count - 3 * groups) begin
            next[2*groups+rest] = level[3*groups+rest];
          end
        end
        count = count - groups;
        level = next;
      end
    end
    result.row_0 = level[0];
    result.row_1 = level[1][49:6];
    result.row_2 = level[2][49:19];
    result.row_3 = level[3][49:28];
    return result;
  endfunction

  logic        product_valid;
  product_t    product;
  logic [31:0] product_gain;
  logic        phase_valid;
  logic [15:0] phase;
  logic [31:0] phase_gain;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
      phase_valid   <= 1'b0;
    end else begin
      product_valid <= capture_valid && !fill_start;
      phase_valid   <= product_valid && !fill_start;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (capture_valid) begin
      product      <= reduce_rows(product_rows(capture_word[63:32], frequency, frequency_triple));
      product_gain <= capture_word[31:0];
    end
  end

  always_ff @(posedge engine_clock) begin
    if (product_valid) begin
      phase      <= 16'((product.row_0 + {product.row_1, 6'd0} + {product.row_2, 19'd0}
                         + {product.row_3, 28'd0}) >> PHASE_SHIFT);
      phase_gain <= product_gain;
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic        rotation_valid;
  logic [15:0] rotation_i;
  logic [15:0] rotation_q;

  cordic u_cordic (
    .clock     (engine_clock),
    .reset     (reset),
    .cancel    (fill_start),
    .in_valid  (phase_valid),
    .in_phase  (phase),
    .in_gain_i (phase_gain[31:16]),
    .in_gain_q (phase_gain[15:0]),
    .out_valid (rotation_valid),
    .out_i     (rotation_i),
    .out_q     (rotation_q)
  );

  // ==========================================================================
  // Coefficient writes
  // ==========================================================================

  // Rotations leave in issue order, so a count of the writes gives the tap.
  // The upper half of each coefficient store is never addressed.
  logic       write_valid;
  logic [4:0] write_tap;
  logic [3:0] write_address;

  assign coef_write_address = {1'b0, write_address};

  assign write_valid = rotation_valid && !fill_start;
  assign last_write  = write_valid && (write_tap == 5'(TAPS - 1));

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      write_tap <= 5'd0;
    end else if (fill_start) begin
      write_tap <= 5'd0;
    end else if (write_valid) begin
      write_tap <= write_tap + 5'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      coef_write_enable <= '0;
      fill_done         <= 1'b0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        coef_write_enable[lane] <= write_valid && (write_tap[4:3] == 2'(lane));
      end
      fill_done <= last_write;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (rotation_valid) begin
      write_address   <= {bank, write_tap[2:0]};
      coef_write_data <= {rotation_i, rotation_q};
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // Every tap in flight belongs to a pending fill, and its last write clears
  // the flag together with fill_done, so the pipeline's valid bits are not
  // needed here.
  assign engine_busy = fill_pending
                    || fill_done
                    || (release_count != 4'd0)
                    || access_issued
                    || access_pending
                    || table_grant;

endmodule
