// ----------------------------------------------------------------------------
// tsc_node_prefetch.sv   Node or leaf pair read one level early
// ----------------------------------------------------------------------------

module tsc_node_prefetch #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   run,
  input  logic                   enable,
  input  logic                   valid,
  input  logic [INDEX_WIDTH-1:0] node_index,
  output logic                   read_enable,
  output logic [INDEX_WIDTH-2:0] read_address,
  input  logic [63:0]            read_data,
  output logic [31:0]            pair
);

  logic                   prefetch_clk;
  logic                   last_enable;
  logic [INDEX_WIDTH-2:0] last_address;
  logic                   half_b;

  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  // --------------------------------------------------------------------------
  // Cycle A of the level above: word of both children
  // --------------------------------------------------------------------------

  // The index is {buffer, node}, and a word holds two nodes' children. The
  // macro keeps its clock for tree beats, so in a hold it reads the last
  // address again and the word stays on its outputs until cycle B runs.
  assign read_enable  = run ? valid : last_enable;
  assign read_address = run ? node_index[INDEX_WIDTH-1:1] : last_address;

  always_ff @(posedge prefetch_clk) begin
    if (reset) begin
      last_enable <= 1'b0;
    end else begin
      last_enable <= valid;
    end
  end

  always_ff @(posedge prefetch_clk) begin
    last_address <= node_index[INDEX_WIDTH-1:1];
    half_b       <= node_index[0];
  end

  // --------------------------------------------------------------------------
  // Cycle B: pair of the node
  // --------------------------------------------------------------------------

  always_ff @(posedge prefetch_clk) begin
    pair <= half_b ? read_data[63:32] : read_data[31:0];
  end

endmodule
