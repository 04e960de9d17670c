// ----------------------------------------------------------------------------
// tsc_regfile_checks.sv   Two-port register file write edge and collisions
// ----------------------------------------------------------------------------

module tsc_regfile_checks #(
  parameter int ADDRESS_WIDTH = 6
) (
  input logic                     wclk,
  input logic                     rclk,
  input logic                     wen_in,
  input logic [ADDRESS_WIDTH-1:0] waddr_in,
  input logic                     ren_in,
  input logic [ADDRESS_WIDTH-1:0] raddr_in
);

  // Write edge
  // Every wrapper ties wclk and rclk to one clock. A write taken on the
  // falling edge stores the same word half a cycle early, which no read can
  // see while a_no_same_word holds, so it is checked here at the pins. The
  // read clock is sampled a picosecond after the edge to stay clear of the
  // delta order of two clock nets.
  always @(posedge wclk) begin
    if (wen_in) begin
      #1ps;
      a_write_on_read_edge : assert (rclk)
        else $error("write taken while the read clock is low");
    end
  end

  // No read of a word in the cycle it is written
  a_no_same_word : assert property (@(posedge rclk) !(wen_in && ren_in && waddr_in == raddr_in));

endmodule
