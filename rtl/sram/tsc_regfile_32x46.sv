// ----------------------------------------------------------------------------
// tsc_regfile_32x46.sv   Wrapper of the 32x46 two-port register file
// ----------------------------------------------------------------------------

module tsc_regfile_32x46 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data
);

  // Bits 45:32 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({14'd0, write_data}),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[31:0];

endmodule
