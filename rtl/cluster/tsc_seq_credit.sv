// ----------------------------------------------------------------------------
// tsc_seq_credit.sv   Tree link credit return and store count
// ----------------------------------------------------------------------------

module tsc_seq_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_schedule,
  input  logic [6:0] return_count,
  input  logic       beat_consumed,
  output logic       have_credit,
  output logic       tree_credit
);

  // Both tree buffers are free after the core reset
  localparam logic [8:0] RESET_CREDITS = 9'd128;

  logic       credit_seen;
  logic [7:0] store_credits;
  logic [8:0] owed;
  logic [8:0] owed_total;
  logic       credit_next;

  // ==========================================================================
  // Credits owed to the store
  // ==========================================================================

  // A scheduled credit leaves in its own cycle unless older ones are waiting.
  // Returned credits join the queue and leave one a cycle.
  assign owed_total  = owed + {8'd0, credit_schedule} + {2'd0, return_count};
  assign credit_next = (owed != 9'd0) | credit_schedule | (return_count != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= RESET_CREDITS;
      tree_credit <= 1'b0;
    end else begin
      owed        <= owed_total - {8'd0, credit_next};
      tree_credit <= credit_next;
    end
  end

  // ==========================================================================
  // Store count
  // ==========================================================================

  // A copy of the store's own count. The credit of cycle q pays for a beat
  // sent in q + 1, which is in the west-edge register in q + 2, so it is
  // counted from q + 2 on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen   <= 1'b0;
      store_credits <= 8'd0;
    end else begin
      credit_seen   <= tree_credit;
      store_credits <= store_credits + {7'd0, credit_seen} - {7'd0, beat_consumed};
    end
  end

  assign have_credit = store_credits != 8'd0;

endmodule
