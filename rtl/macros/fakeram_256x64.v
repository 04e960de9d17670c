// ----------------------------------------------------------------------------
// fakeram_256x64.v   Simulation model of the 256x64 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer    word;

  // An enabled cycle reads the old word, then writes when we_in is high.
  // An unknown enable or address spoils the read data, and the whole
  // array when it may have been a write.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^{we_in, addr_in}) === 1'bx)) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {64{1'bx}};
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
