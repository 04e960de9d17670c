// ----------------------------------------------------------------------------
// fakeregfile_128x64.v   Simulation model of the 128x64 two-port register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire           wclk,
  input  wire           wen_in,
  input  wire  [6:0]    waddr_in,
  input  wire  [63:0]   wdata_in,
  input  wire  [63:0]   wmask_in,
  input  wire           rclk,
  input  wire           ren_in,
  input  wire  [6:0]    raddr_in,
  output reg   [63:0]   rdata_out
);

  reg [63:0] memory [0:127];
  integer word;

  // Write port, one mask bit per data bit
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && (^waddr_in) === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port; a read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && (^raddr_in) === 1'bx))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
