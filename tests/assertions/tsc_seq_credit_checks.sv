// ----------------------------------------------------------------------------
// tsc_seq_credit_checks.sv   Credit bookkeeping invariants of the sequencer
// ----------------------------------------------------------------------------

module tsc_seq_credit_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       beat_consumed,
  input logic       credit_seen,
  input logic [7:0] store_credits,
  input logic [8:0] owed,
  input logic [8:0] owed_total
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (owed_total >= owed);
      assert (!(beat_consumed && store_credits == 8'd0));
      assert (!(credit_seen && store_credits == 8'hFF));
    end
  end

endmodule
