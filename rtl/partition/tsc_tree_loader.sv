// ----------------------------------------------------------------------------
// tsc_tree_loader.sv   Tree beats to back buffers and leaf queue
// ----------------------------------------------------------------------------

module tsc_tree_loader (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             valid,
  input  logic [5:0]       beat,
  input  logic             buffer,
  input  logic [63:0]      leaf_data,
  input  logic             leaf_started,
  input  logic             leaf_buffer,
  output logic [1:0][15:0] node_write,
  output logic             level6_write,
  output logic [5:0]       level6_address,
  output logic             level7_write,
  output logic [5:0]       level7_address,
  output logic             leaf_write,
  output logic [6:0]       leaf_address,
  output logic [63:0]      leaf_write_data
);

  // --------------------------------------------------------------------------
  // Node words
  // --------------------------------------------------------------------------

  // Beats 0-15 hold levels 0 to 5, 16-31 level 6 and 32-63 level 7
  for (genvar word = 0; word < 16; word++) begin : g_word
    assign node_write[0][word] = valid & ~buffer & (beat == 6'(word));
    assign node_write[1][word] = valid & buffer & (beat == 6'(word));
  end

  assign level6_write   = valid & (beat[5:4] == 2'b01);
  assign level6_address = {1'b0, buffer, beat[3:0]};
  assign level7_write   = valid & beat[5];
  assign level7_address = {buffer, beat[4:0]};

  // --------------------------------------------------------------------------
  // Leaf queue
  // --------------------------------------------------------------------------

  // The leaf macro is read in every scoring cycle. A leaf word waits here
  // until the half that it belongs to is no longer read by level 7.
  logic [7:0][63:0] entry_data;
  logic [7:0][5:0]  entry_beat;
  logic [7:0]       entry_buffer;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             empty;
  logic [2:0]       head;

  assign empty = write_pointer == read_pointer;
  assign head  = read_pointer[2:0];

  assign leaf_write      = ~empty & (~leaf_started | (entry_buffer[head] != leaf_buffer));
  assign leaf_address    = {entry_buffer[head], entry_beat[head]};
  assign leaf_write_data = entry_data[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(valid);
      read_pointer  <= read_pointer + 4'(leaf_write);
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data_q;
    logic [5:0]  beat_q;
    logic        buffer_q;

    tsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid & (write_pointer[2:0] == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q   <= leaf_data;
      beat_q   <= beat;
      buffer_q <= buffer;
    end

    assign entry_data[index]   = data_q;
    assign entry_beat[index]   = beat_q;
    assign entry_buffer[index] = buffer_q;
  end

endmodule
