// ============================================================================
// free_regfile_32x46.sv  Register file with free read data
// ============================================================================

// The read data is left undriven, so the proof takes any value in every
// cycle.
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);
endmodule
