// ----------------------------------------------------------------------------
// tsc_node_prefetch.sv   Node or leaf pair read one level early
// ----------------------------------------------------------------------------

module tsc_node_prefetch #(
  parameter int INDEX_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   run,
  input  logic                   enable,
  input  logic                   valid,
  input  logic                   buffer,
  input  logic [INDEX_WIDTH-1:0] node_index,
  output logic                   read_enable,
  output logic [INDEX_WIDTH-1:0] read_address,
  input  logic [63:0]            read_data,
  output logic [31:0]            pair
);

  logic                   prefetch_clk;
  logic [INDEX_WIDTH-1:0] next_address;
  logic                   last_enable;
  logic [INDEX_WIDTH-1:0] last_address;
  logic                   half_b;
  logic [31:0]            pair_c;

  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  // --------------------------------------------------------------------------
  // Cycle A of the level above: word of both children
  // --------------------------------------------------------------------------

  assign next_address = {buffer, node_index[INDEX_WIDTH-1:1]};

  // The macro keeps its clock for tree beats. In a hold it reads the last
  // address again, so the word stays on its outputs until cycle B runs.
  assign read_enable  = run ? valid : last_enable;
  assign read_address = run ? next_address : last_address;

  always_ff @(posedge prefetch_clk) begin
    if (reset) begin
      last_enable <= 1'b0;
    end else begin
      last_enable <= valid;
    end
  end

  always_ff @(posedge prefetch_clk) begin
    last_address <= next_address;
    half_b       <= node_index[0];
  end

  // --------------------------------------------------------------------------
  // Cycles B and C: pair of the node
  // --------------------------------------------------------------------------

  always_ff @(posedge prefetch_clk) begin
    pair_c <= half_b ? read_data[63:32] : read_data[31:0];
    pair   <= pair_c;
  end

endmodule
