// ----------------------------------------------------------------------------
// tsc_node_buffer.sv   Flop buffers of tree levels 0 to 5
// ----------------------------------------------------------------------------

module tsc_node_buffer (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [1:0][15:0]  word_write,
  input  logic [63:0]       write_data,
  input  logic [5:1]        front,
  output logic [1:0][15:0]  roots,
  output logic [63:2][15:0] nodes
);

  // Node slot s of buffer b sits in slot[b][s], slot 0 is never stored
  logic [1:0][63:1][15:0] slot;

  // --------------------------------------------------------------------------
  // Beats 0 to 15, one gated word of four slots each
  // --------------------------------------------------------------------------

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

        assign slot[buffer][4*word + position] = node_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Front buffer of each level
  // --------------------------------------------------------------------------

  // Level 0 selects its root itself, as the start acts in the same cycle
  assign roots = {slot[1][1], slot[0][1]};

  for (genvar level = 1; level < 6; level++) begin : g_level
    for (genvar node = 0; node < (1 << level); node++) begin : g_node
      localparam int SLOT = (1 << level) + node;

      assign nodes[SLOT] = front[level] ? slot[1][SLOT] : slot[0][SLOT];
    end
  end

endmodule
