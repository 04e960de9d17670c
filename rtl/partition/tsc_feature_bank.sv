// ----------------------------------------------------------------------------
// tsc_feature_bank.sv   Feature bank with byte select and output register
// ----------------------------------------------------------------------------

module tsc_feature_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        run,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic [2:0]  byte_select,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [7:0]  bin
);

  logic        bank_clk;
  logic [63:0] read_data;
  logic [2:0]  select_b;

  // The bank stops with the pipeline, so its read data stays valid through a
  // hold. Document writes are never held and never meet a scoring read.
  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (run | write),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Cycle A: address, documents take the port while loading
  // --------------------------------------------------------------------------

  tsc_sram_256x64 u_sram (
    .clk        (bank_clk),
    .enable     (read_request | write),
    .write      (write),
    .address    (write ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge bank_clk) begin
    select_b <= byte_select;
  end

  // --------------------------------------------------------------------------
  // Cycle B: byte select and output register
  // --------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    bin <= read_data[8*select_b +: 8];
  end

endmodule
