// ----------------------------------------------------------------------------
// tsc_apb_regs.sv   APB3 slave and configuration registers
// ----------------------------------------------------------------------------

module tsc_apb_regs #(
  parameter int PARTITIONS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration to the core copy
  output logic        cfg_enable,
  output logic [15:0] cfg_trees,
  input  logic        cfg_capture,
  input  logic        cfg_done,

  // Status copy from the core
  input  logic        status_update,
  input  logic [31:0] status_tiles,
  input  logic [31:0] status_holds,
  input  logic        status_busy,
  input  logic        status_loaded,
  input  logic        status_tree_error,
  input  logic        status_doc_error
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_CTRL       = 12'h000;
  localparam logic [11:0] ADDRESS_TREES      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_TILES      = 12'h00C;
  localparam logic [11:0] ADDRESS_HOLDS      = 12'h010;
  localparam logic [11:0] ADDRESS_PARTITIONS = 12'h014;

  localparam logic [31:0] PARTITION_COUNT    = 32'(PARTITIONS);

  logic        enable_q;
  logic [15:0] trees_q;
  logic        tree_error_q;
  logic        doc_error_q;
  logic        pending_q;
  logic        in_flight_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;

  logic        respond;
  logic        complete;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        write_trees;
  logic        write_status;
  logic        clear_tree_error;
  logic        clear_doc_error;

  // ==========================================================================
  // Transfer timing
  // ==========================================================================

  // PREADY rises in the cycle after PSEL is first seen, which gives zero wait
  // states and still completes a transfer whose setup phase fell in reset
  assign respond  = apb_psel & ~ready_q;
  assign complete = apb_psel & apb_penable & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= respond;
      error_q <= respond & ~mapped;
    end
  end

  // ==========================================================================
  // Address decode and read mux
  // ==========================================================================

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDRESS_CTRL:       read_value = {31'd0, enable_q};
      ADDRESS_TREES:      read_value = {16'd0, trees_q};
      ADDRESS_STATUS:     read_value = {27'd0, pending_q, status_busy, status_loaded, doc_error_q, tree_error_q};
      ADDRESS_TILES:      read_value = status_tiles;
      ADDRESS_HOLDS:      read_value = status_holds;
      ADDRESS_PARTITIONS: read_value = PARTITION_COUNT;
      default:            mapped     = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_data_q <= respond ? read_value : 32'd0;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign write_ctrl   = complete & apb_pwrite & (apb_paddr == ADDRESS_CTRL);
  assign write_trees  = complete & apb_pwrite & (apb_paddr == ADDRESS_TREES);
  assign write_status = complete & apb_pwrite & (apb_paddr == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      trees_q  <= 16'd1;
    end else begin
      if (write_ctrl) begin
        enable_q <= apb_pwdata[0];
      end
      if (write_trees) begin
        trees_q <= apb_pwdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Configuration in flight
  // ==========================================================================

  // A copy captured in the cycle of a write still holds the old value, so
  // only a later capture carries the write to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q   <= 1'b0;
      in_flight_q <= 1'b0;
    end else if (write_ctrl | write_trees) begin
      pending_q   <= 1'b1;
      in_flight_q <= 1'b0;
    end else if (cfg_capture & pending_q) begin
      in_flight_q <= 1'b1;
    end else if (cfg_done & in_flight_q) begin
      pending_q   <= 1'b0;
      in_flight_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  // A flag set by the arriving copy wins over a clear in the same cycle
  assign clear_tree_error = write_status & apb_pwdata[0];
  assign clear_doc_error  = write_status & apb_pwdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_error_q <= 1'b0;
      doc_error_q  <= 1'b0;
    end else begin
      tree_error_q <= (status_update & status_tree_error) | (tree_error_q & ~clear_tree_error);
      doc_error_q  <= (status_update & status_doc_error) | (doc_error_q & ~clear_doc_error);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign apb_prdata  = read_data_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;

  assign cfg_enable  = enable_q;
  assign cfg_trees   = trees_q;

endmodule
