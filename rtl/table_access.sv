// ============================================================================
// table_access.sv  Core side of the register port
// ============================================================================

module table_access (
  input  logic        clock,
  input  logic        reset,

  // crossing from the register clock
  input  logic        request_level,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        done_level,
  output logic [31:0] response_read_data,
  output logic        response_error,

  // failed access for ERROR_ADDRESS
  output logic        access_failed,
  output logic [11:0] failed_address,

  // shared access fields
  output logic        access_write,
  output logic [31:0] access_write_data,

  // control registers
  output logic        control_access,
  output logic [5:0]  control_address,
  input  logic        control_done,
  input  logic [31:0] control_read_data,
  input  logic        control_error,

  // hop schedule
  output logic        schedule_request,
  output logic [7:0]  schedule_address,
  input  logic        schedule_grant,
  input  logic [31:0] schedule_read_data,

  // path table
  output logic        table_request,
  output logic        table_write,
  output logic [6:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic        table_grant,
  input  logic [63:0] table_read_data
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  logic local_reset;

  always_ff @(posedge clock) begin
    local_reset <= reset;
  end

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_synced;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // A request is served only after the core has seen the level low since its
  // own reset, so a transfer left open across a core reset is never repeated.
  // The same flag records a request that falls while its access is still busy.
  logic armed;
  logic latch;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      armed <= 1'b0;
    end else if (!request_synced) begin
      armed <= 1'b1;
    end else if (latch) begin
      armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    DECODE  = 3'd1,
    WAIT    = 3'd2,
    RESPOND = 3'd3,
    DONE    = 3'd4
  } state_t;

  state_t      state;
  logic [11:0] access_address;
  logic        region_control;
  logic        region_schedule;
  logic        region_table;
  logic        low_half_write;
  logic [31:0] staged_low;

  assign latch           = (state == IDLE) && request_synced && armed;
  assign region_control  = (access_address[11:6] == 6'h00);
  assign region_schedule = (access_address[11:8] == 4'h4);
  assign region_table    = (access_address[11:8] == 4'h8);
  assign low_half_write  = region_table && access_write && !access_address[0];

  // The decode cycle has its own flag because it enables every staging and
  // select register.
  logic decode_cycle;

  always_ff @(posedge clock) begin
    if (local_reset) begin
      decode_cycle <= 1'b0;
    end else begin
      decode_cycle <= latch;
    end
  end

  always_ff @(posedge clock) begin
    if (latch) begin
      access_write      <= request_write;
      access_address    <= request_address;
      access_write_data <= request_write_data;
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (latch) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (low_half_write || !(region_control || region_schedule || region_table)) begin
            state <= RESPOND;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (control_done || schedule_grant || table_grant) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (armed) begin
            state <= IDLE;
          end else begin
            state <= DONE;
          end
        end
        default: begin
          if (!request_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Requests to the targets
  // ==========================================================================

  assign control_address  = access_address[5:0];
  assign schedule_address = access_address[7:0];
  assign table_address    = access_address[7:1];
  assign table_write      = access_write;
  assign table_write_data = {access_write_data, staged_low};

  always_ff @(posedge clock) begin
    if (local_reset) begin
      control_access   <= 1'b0;
      schedule_request <= 1'b0;
      table_request    <= 1'b0;
    end else begin
      control_access <= (decode_cycle) && region_control;
      if (decode_cycle && region_schedule) begin
        schedule_request <= 1'b1;
      end else if (schedule_grant) begin
        schedule_request <= 1'b0;
      end
      if (decode_cycle && region_table && !low_half_write) begin
        table_request <= 1'b1;
      end else if (table_grant) begin
        table_request <= 1'b0;
      end
    end
  end

  // The requests are low from the first edge after the local reset, so no
  // target sees an access while its own reset is asserted.
  access_cleared : assert property (@(posedge clock) local_reset |=> !control_access && !schedule_request && !table_request);

  // The staged low half is cleared by reset, so a high-half write that finds
  // no low-half write since the reset commits zero in the low half.
  always_ff @(posedge clock) begin
    if (local_reset) begin
      staged_low <= 32'd0;
    end else if (decode_cycle && low_half_write) begin
      staged_low <= access_write_data;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // The source of the read data is chosen in the decode cycle, so that the
  // response register sees only registered selects. Every target holds its
  // read data until its next access.
  logic select_control;
  logic select_schedule;
  logic select_table_low;
  logic select_table_high;
  logic address_error;

  always_ff @(posedge clock) begin
    if (decode_cycle) begin
      select_control    <= region_control;
      select_schedule   <= region_schedule && !access_write;
      select_table_low  <= region_table && !access_write && !access_address[0];
      select_table_high <= region_table && !access_write && access_address[0];
      address_error     <= !(region_control || region_schedule || region_table);
    end
  end

  logic failing;

  assign failing        = address_error || (select_control && control_error);
  assign access_failed  = (state == RESPOND) && failing;
  assign failed_address = access_address;

  always_ff @(posedge clock) begin
    if (state == RESPOND) begin
      response_error     <= failing;
      response_read_data <= ({32{select_control}} & control_read_data)
                         | ({32{select_schedule}} & schedule_read_data)
                         | ({32{select_table_low}} & table_read_data[31:0])
                         | ({32{select_table_high}} & table_read_data[63:32]);
    end
  end

  always_ff @(posedge clock) begin
    if (local_reset) begin
      done_level <= 1'b0;
    end else if (state == RESPOND && !armed) begin
      done_level <= 1'b1;
    end else if (state == DONE && !request_synced) begin
      done_level <= 1'b0;
    end
  end

endmodule
