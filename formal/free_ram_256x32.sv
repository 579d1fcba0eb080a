// ============================================================================
// free_ram_256x32.sv  Single-port SRAM with free read data
// ============================================================================

// The read data is left undriven, so the proof takes any value in every
// cycle.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
