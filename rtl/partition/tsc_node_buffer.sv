// ----------------------------------------------------------------------------
// tsc_node_buffer.sv   Flop buffers of tree levels 0 to 5
// ----------------------------------------------------------------------------

module tsc_node_buffer (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [1:0][15:0]       word_write,
  input  logic [63:0]            write_data,
  output logic [1:0][63:1][15:0] nodes
);

  // Node slot s of buffer b is nodes[b][s]; slot 0 carries no node. Beats 0
  // to 15 fill the slots four at a time, each word behind its own clock gate.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar word = 0; word < 16; word++) begin : g_word
      logic word_clk;

      tsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write[buffer][word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      for (genvar position = (word == 0) ? 1 : 0; position < 4; position++) begin : g_slot
        logic [15:0] node_q;

        always_ff @(posedge word_clk) begin
          node_q <= write_data[16*position +: 16];
        end

        assign nodes[buffer][4*word + position] = node_q;
      end
    end
  end

endmodule
