// ----------------------------------------------------------------------------
// tsc_level_stage.sv   One tree level: node select, bank read, compare
// ----------------------------------------------------------------------------

module tsc_level_stage #(
  parameter  int LEVEL       = 0,
  localparam int NODES       = (LEVEL == 0 || LEVEL > 5) ? 2 : (1 << LEVEL),
  localparam int INDEX_WIDTH = (LEVEL == 0 || LEVEL == 7) ? 1 : LEVEL,
  localparam int CHILD_WIDTH = (LEVEL < 7) ? LEVEL + 1 : 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [2:0]             group,
  input  logic [INDEX_WIDTH-1:0] node_index,
  input  logic [16*NODES-1:0]    nodes,
  output logic [7:0]             bank_address,
  output logic [2:0]             byte_select,
  input  logic [7:0]             bin,
  output logic [CHILD_WIDTH-1:0] child_index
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

  // Level 0 picks its root by buffer, levels 6 and 7 pick from the
  // prefetched pair by the last compare
  assign node = nodes[16*node_index +: 16];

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
  // Child index
  // --------------------------------------------------------------------------

  if (LEVEL == 0 || LEVEL == 7) begin : g_child_bit
    always_ff @(posedge stage_clk) begin
      child_index <= greater;
    end
  end else begin : g_child_index
    logic [LEVEL-1:0] index_b;
    logic [LEVEL-1:0] index_c;

    always_ff @(posedge stage_clk) begin
      index_b     <= node_index;
      index_c     <= index_b;
      child_index <= {index_c, greater};
    end
  end

endmodule
