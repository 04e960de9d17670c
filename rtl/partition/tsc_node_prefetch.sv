// ----------------------------------------------------------------------------
// tsc_node_prefetch.sv   Node or leaf pair read one level early
// ----------------------------------------------------------------------------

module tsc_node_prefetch #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   run,
  input  logic                   enable,
  input  logic                   valid,
  input  logic [INDEX_WIDTH-1:0] node_index,
  output logic                   read_enable,
  output logic [INDEX_WIDTH-2:0] read_address,
  input  logic [63:0]            read_data,
  output logic [31:0]            pair
);

  logic        prefetch_clk;
  logic        half_b;
  logic        fresh;
  logic [31:0] pair_read;
  logic [31:0] pair_hold;

  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  // --------------------------------------------------------------------------
  // Cycle A of the level above: word of both children
  // --------------------------------------------------------------------------

  // The index is {buffer, node}, and a word holds the children of two nodes
  assign read_enable  = valid & run;
  assign read_address = node_index[INDEX_WIDTH-1:1];

  always_ff @(posedge prefetch_clk) begin
    half_b <= node_index[0];
  end

  // --------------------------------------------------------------------------
  // Cycle B: pair of the node
  // --------------------------------------------------------------------------

  assign pair_read = half_b ? read_data[63:32] : read_data[31:0];

  // Tree beats keep writing the macro through a hold, and the leaf queue may
  // refill the half of a read whose cycle B has not run yet. The pair is
  // therefore kept here in the cycle after the read, and the macro takes no
  // read while the pipeline holds.
  always_ff @(posedge clk) begin
    fresh <= read_enable;
    if (fresh && !run) begin
      pair_hold <= pair_read;
    end
  end

  always_ff @(posedge prefetch_clk) begin
    pair <= fresh ? pair_read : pair_hold;
  end

endmodule
