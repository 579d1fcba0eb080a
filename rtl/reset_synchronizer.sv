// ============================================================================
// reset_synchronizer.sv  Reset synchronizer with registered output
// ============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;
  logic reset_register;

  // The pin level itself is synchronized, so no gate sits ahead of the first stage.
  synchronizer #(
    .WIDTH (1)
  ) u_sync (
    .clock    (clock),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  always_ff @(posedge clock) begin
    reset_register <= ~reset_n_synced;
  end

  assign reset = reset_register;

endmodule
