// ----------------------------------------------------------------------------
// tsc_level_stage.sv   One tree level: node select, bank read, compare
// ----------------------------------------------------------------------------

module tsc_level_stage #(
  parameter  int LEVEL       = 0,
  localparam int INDEX_WIDTH = (LEVEL == 7) ? 1 : LEVEL + 1,
  localparam int CHILD_WIDTH = (LEVEL == 7) ? 1 : LEVEL + 2,
  localparam int NEXT_WIDTH  = (LEVEL < 5) ? (64 << LEVEL) : 32
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [2:0]             group,
  input  logic [INDEX_WIDTH-1:0] node_index,
  input  logic [31:0]            nodes,
  input  logic [NEXT_WIDTH-1:0]  next_nodes,
  output logic [7:0]             bank_address,
  output logic [2:0]             byte_select,
  input  logic [7:0]             bin,
  output logic [CHILD_WIDTH-1:0] child_index,
  output logic [31:0]            child_pair
);

  logic        stage_clk;
  logic [15:0] node;
  logic [7:0]  threshold_b;
  logic [7:0]  threshold_c;
  logic        greater;

  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // --------------------------------------------------------------------------
  // Cycle A: node select and word address
  // --------------------------------------------------------------------------

  // Both candidates were selected a cycle earlier: the roots of the two
  // buffers at level 0, the children of the parent node further down
  assign node = node_index[0] ? nodes[31:16] : nodes[15:0];

  assign bank_address = {group, node[15:11]};
  assign byte_select  = node[10:8];

  // --------------------------------------------------------------------------
  // Cycles B and C: threshold to the compare
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk) begin
    threshold_b <= node[7:0];
    threshold_c <= threshold_b;
  end

  assign greater = bin > threshold_c;

  // --------------------------------------------------------------------------
  // Child index and the pair of the next level
  // --------------------------------------------------------------------------

  // The index is {buffer, node within the level}. The next level's pair is
  // selected here from the parent index, in parallel with the compare, so
  // cycle A below picks one of two nodes by the compare result alone.
  if (LEVEL == 7) begin : g_leaf_select
    always_ff @(posedge stage_clk) begin
      child_index <= greater;
      child_pair  <= next_nodes;
    end
  end else begin : g_child_index
    logic [LEVEL:0] index_b;
    logic [LEVEL:0] index_c;

    always_ff @(posedge stage_clk) begin
      index_b     <= node_index;
      index_c     <= index_b;
      child_index <= {index_c, greater};
    end

    if (LEVEL < 5) begin : g_flop_pair
      always_ff @(posedge stage_clk) begin
        child_pair <= next_nodes[32*index_c +: 32];
      end
    end else begin : g_macro_pair
      always_ff @(posedge stage_clk) begin
        child_pair <= next_nodes;
      end
    end
  end

endmodule
