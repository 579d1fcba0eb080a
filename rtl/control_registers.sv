// ============================================================================
// control_registers.sv  Control, status and error registers
// ============================================================================

module control_registers (
  input  logic        clock,
  input  logic        reset,

  // access from the register crossing
  input  logic        access,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [7:0]  access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // status and error sources
  input  logic        running,
  input  logic        step_active,
  input  logic        bank_ready,
  input  logic        active_bank,
  input  logic [7:0]  schedule_pointer,
  input  logic        late_strobe,
  input  logic        sample_error,
  input  logic [3:0]  antenna_saturated,
  input  logic        access_failed,
  input  logic [11:0] failed_address,

  // control outputs
  output logic        start,
  output logic        stop,
  output logic [7:0]  schedule_last,
  output logic [3:0]  antenna_enable,
  output logic [7:0]  path_enable,
  output logic        carrier_table
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic local_reset;

  always_ff @(posedge clock) begin
    local_reset <= reset;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [5:0] ADDRESS_CONTROL        = 6'h00;
  localparam logic [5:0] ADDRESS_SCHEDULE_LAST  = 6'h01;
  localparam logic [5:0] ADDRESS_ANTENNA_ENABLE = 6'h02;
  localparam logic [5:0] ADDRESS_PATH_ENABLE    = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS         = 6'h04;
  localparam logic [5:0] ADDRESS_ERRORS         = 6'h05;
  localparam logic [5:0] ADDRESS_ERROR_ADDRESS  = 6'h06;
  localparam logic [5:0] ADDRESS_CARRIER        = 6'h10;

  logic write_control;
  logic write_schedule_last;
  logic write_antenna_enable;
  logic write_path_enable;
  logic write_errors;
  logic write_carrier;
  logic address_invalid;

  assign write_control        = access && access_write && (access_address == ADDRESS_CONTROL);
  assign write_schedule_last  = access && access_write && (access_address == ADDRESS_SCHEDULE_LAST);
  assign write_antenna_enable = access && access_write && (access_address == ADDRESS_ANTENNA_ENABLE);
  assign write_path_enable    = access && access_write && (access_address == ADDRESS_PATH_ENABLE);
  assign write_errors         = access && access_write && (access_address == ADDRESS_ERRORS);
  assign write_carrier        = access && access_write && (access_address == ADDRESS_CARRIER);
  assign address_invalid      = ((access_address > ADDRESS_ERROR_ADDRESS) && (access_address != ADDRESS_CARRIER))
                             || (access_write && (access_address == ADDRESS_STATUS))
                             || (access_write && (access_address == ADDRESS_ERROR_ADDRESS));

  // ==========================================================================
  // Schedule control
  // ==========================================================================

  // STOP wins over START when both bits are written.
  always_ff @(posedge clock) begin
    if (local_reset) begin
      start <= 1'b0;
      stop  <= 1'b0;
    end else begin
      start <= write_control && access_write_data[0] && !access_write_data[1];
      stop  <= write_control && access_write_data[1];
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      schedule_last <= 8'h00;
    end else if (write_schedule_last) begin
      schedule_last <= access_write_data[7:0];
    end
  end

  // ==========================================================================
  // Enables
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (local_reset) begin
      antenna_enable <= 4'hF;
    end else if (write_antenna_enable) begin
      antenna_enable <= access_write_data[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      path_enable <= 8'hFF;
    end else if (write_path_enable) begin
      path_enable <= access_write_data[7:0];
    end
  end

  // ==========================================================================
  // Carrier table
  // ==========================================================================

  // The sequencer takes this bit with each entry it reads, so a write
  // applies from the next fill.
  always_ff @(posedge clock) begin
    if (local_reset) begin
      carrier_table <= 1'b0;
    end else if (write_carrier) begin
      carrier_table <= access_write_data[0];
    end
  end

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  // A new error in the cycle of its clearing write stays set.
  logic late_strobe_error;
  logic sample_error_seen;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      late_strobe_error <= 1'b0;
    end else if (late_strobe) begin
      late_strobe_error <= 1'b1;
    end else if (write_errors && access_write_data[0]) begin
      late_strobe_error <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      sample_error_seen <= 1'b0;
    end else if (sample_error) begin
      sample_error_seen <= 1'b1;
    end else if (write_errors && access_write_data[1]) begin
      sample_error_seen <= 1'b0;
    end
  end

  // One flag per antenna output that the clamp changed
  logic [3:0] saturated_seen;

  always_ff @(posedge clock) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (local_reset) begin
        saturated_seen[antenna] <= 1'b0;
      end else if (antenna_saturated[antenna]) begin
        saturated_seen[antenna] <= 1'b1;
      end else if (write_errors && access_write_data[2+antenna]) begin
        saturated_seen[antenna] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // First failed access
  // ==========================================================================

  // Accesses are served one at a time, so a failed access never meets the
  // write that clears its flag.
  logic        access_error_seen;
  logic [12:0] error_address;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      access_error_seen <= 1'b0;
    end else if (access_failed) begin
      access_error_seen <= 1'b1;
    end else if (write_errors && access_write_data[6]) begin
      access_error_seen <= 1'b0;
    end
  end

  // The address has no reset, because it reads as zero until the flag is
  // set, and the failure that sets the flag loads it.
  always_ff @(posedge clock) begin
    if (access_failed && !access_error_seen) begin
      error_address <= {access_write, failed_address};
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDRESS_SCHEDULE_LAST: begin
        read_value[7:0] = schedule_last;
      end
      ADDRESS_ANTENNA_ENABLE: begin
        read_value[3:0] = antenna_enable;
      end
      ADDRESS_PATH_ENABLE: begin
        read_value[7:0] = path_enable;
      end
      ADDRESS_STATUS: begin
        read_value[0]    = running;
        read_value[1]    = step_active;
        read_value[2]    = bank_ready;
        read_value[3]    = active_bank;
        read_value[15:8] = schedule_pointer;
      end
      ADDRESS_ERRORS: begin
        read_value[0]   = late_strobe_error;
        read_value[1]   = sample_error_seen;
        read_value[5:2] = saturated_seen;
        read_value[6]   = access_error_seen;
      end
      ADDRESS_ERROR_ADDRESS: begin
        read_value[12:0] = access_error_seen ? error_address : 13'd0;
      end
      ADDRESS_CARRIER: begin
        read_value[0] = carrier_table;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access;
    end
  end

  always_ff @(posedge clock) begin
    if (access) begin
      access_error     <= address_invalid;
      access_read_data <= (access_write || address_invalid) ? 32'd0 : read_value;
    end
  end

endmodule
