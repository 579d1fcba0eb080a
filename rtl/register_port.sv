// ============================================================================
// register_port.sv  Register clock side of the host port
// ============================================================================

module register_port (
  input  logic        clock,
  input  logic        reset,

  // host port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // crossing to the core
  output logic        request_level,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        done_level,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        core_in_reset
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic done_synced;
  logic core_in_reset_synced;

  synchronizer #(
    .WIDTH (1)
  ) u_done_sync (
    .clock    (clock),
    .data_in  (done_level),
    .data_out (done_synced)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_in_reset_sync (
    .clock    (clock),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_synced)
  );

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    WAIT_DONE   = 2'd1,
    HOLD        = 2'd2,
    ACKNOWLEDGE = 2'd3
  } state_t;

  state_t     state;
  logic [1:0] hold_count;
  logic       accept;
  logic       abort;
  logic       hold_end;

  assign accept   = (state == IDLE) && reg_req && !done_synced;
  assign abort    = ((state == IDLE) && reg_req && !done_synced && core_in_reset_synced)
                 || ((state == WAIT_DONE || state == HOLD) && core_in_reset_synced);
  assign hold_end = (state == HOLD) && (hold_count == 2'd2);

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
    end else if (abort) begin
      state <= ACKNOWLEDGE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (done_synced) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (hold_end) begin
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The response is held for three cycles before the acknowledge, so that a
  // core reset that follows the done level closely is still seen.
  always_ff @(posedge clock) begin
    if (state == HOLD) begin
      hold_count <= hold_count + 2'd1;
    end else begin
      hold_count <= 2'd0;
    end
  end

  // ==========================================================================
  // Request level and holding registers
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      request_level <= 1'b0;
    end else if (accept && !abort) begin
      request_level <= 1'b1;
    end else if (abort || (state == WAIT_DONE && done_synced)) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      request_write      <= reg_write;
      request_address    <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (abort) begin
      reg_ack   <= 1'b1;
      reg_error <= 1'b1;
      reg_rdata <= 32'd0;
    end else if (state == WAIT_DONE && done_synced) begin
      reg_error <= response_error;
      reg_rdata <= response_read_data;
    end else if (hold_end) begin
      reg_ack <= 1'b1;
    end else if (state == ACKNOWLEDGE && !reg_req) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
