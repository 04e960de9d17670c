// ----------------------------------------------------------------------------
// tsc_cdc_handshake.sv   Four-phase crossing of a held data word
// ----------------------------------------------------------------------------

module tsc_cdc_handshake #(
  parameter int             WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_capture,
  output logic             source_done,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request_q;
  logic             request_synced;
  logic             acknowledge_q;
  logic             acknowledge_synced;
  logic             arrival;
  logic [WIDTH-1:0] held_q;
  logic [WIDTH-1:0] data_q;
  logic             update_q;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // The request follows the inverted acknowledge, so a new copy starts as
  // soon as the previous handshake has fully returned to zero
  assign source_capture = ~request_q & ~acknowledge_synced;
  assign source_done    = request_q & acknowledge_synced;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= ~acknowledge_synced;
    end
  end

  // Held stable from the rising request until the next capture
  always_ff @(posedge source_clk) begin
    if (source_capture) begin
      held_q <= source_data;
    end
  end

  tsc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_synced)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  tsc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (destination_clk),
    .d   (request_q),
    .q   (request_synced)
  );

  assign arrival = request_synced & ~acknowledge_q;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge_q <= 1'b0;
      update_q      <= 1'b0;
    end else begin
      acknowledge_q <= request_synced;
      update_q      <= arrival;
    end
  end

  // Reset to a defined word so that nothing downstream sees X before the
  // first copy arrives
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      data_q <= RESET_VALUE;
    end else if (arrival) begin
      data_q <= held_q;
    end
  end

  assign destination_data   = data_q;
  assign destination_update = update_q;

endmodule
