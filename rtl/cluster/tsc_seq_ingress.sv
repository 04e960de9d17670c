// ----------------------------------------------------------------------------
// tsc_seq_ingress.sv   Tree link input, framing check and beat tags
// ----------------------------------------------------------------------------

module tsc_seq_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // Tree link
  input  logic         tree_valid,
  input  logic         tree_last,
  input  logic [127:0] tree_data,
  input  logic         have_credit,

  // Beat events of the west-edge register
  output logic         beat_accept,
  output logic         beat_discard,
  output logic         beat_consumed,
  output logic         tree_complete,
  output logic [5:0]   beat_index,
  output logic [6:0]   return_count,

  // Stage 2
  output logic         bc_tree_valid,
  output logic [5:0]   bc_tree_beat,
  output logic         bc_tree_buffer,
  output logic [127:0] bc_tree_data,
  output logic         stat_tree_error
);

  // ==========================================================================
  // West-edge register
  // ==========================================================================

  logic         edge_valid;
  logic         edge_last;
  logic [127:0] edge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_last  <= 1'b0;
    end else begin
      edge_valid <= tree_valid;
      edge_last  <= tree_last;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= tree_data;
  end

  // ==========================================================================
  // Framing check
  // ==========================================================================

  logic dropping;
  logic dropping_next;
  logic resync;
  logic resync_end;
  logic receive_buffer;
  logic final_beat;
  logic misframed;
  logic beat_error;
  logic drop_error;
  logic framing_error;

  assign final_beat    = &beat_index;
  assign misframed     = ~have_credit | (edge_last ^ final_beat);

  assign beat_accept   = edge_valid & ~dropping & ~misframed;
  assign beat_error    = edge_valid & ~dropping & misframed;
  assign drop_error    = edge_valid & dropping & ~have_credit;
  assign beat_discard  = beat_error;
  assign beat_consumed = edge_valid & have_credit;
  assign tree_complete = beat_accept & final_beat;
  // The first tree after the core reset may be the rest of one that the
  // store had begun, so its early tree_last discards it without an error
  assign resync_end    = edge_valid & edge_last;
  assign framing_error = (beat_error & ~(resync & have_credit & edge_last)) | drop_error;

  // A drop runs through the next beat that carries tree_last
  assign dropping_next = edge_valid ? ((dropping | beat_error) & ~edge_last) : dropping;

  // Every beat taken with credit and not placed gets its credit back, and so
  // does every beat already placed of a discarded tree
  assign return_count  = {6'd0, beat_consumed & ~beat_accept} + (beat_discard ? {1'b0, beat_index} : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping       <= 1'b0;
      resync         <= 1'b1;
      beat_index     <= 6'd0;
      receive_buffer <= 1'b0;
    end else begin
      dropping <= dropping_next;
      resync   <= resync & ~resync_end;
      if (beat_accept) begin
        beat_index <= beat_index + 6'd1;
      end else if (beat_discard) begin
        beat_index <= 6'd0;
      end
      if (tree_complete) begin
        receive_buffer <= ~receive_buffer;
      end
    end
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_tree_valid   <= 1'b0;
      bc_tree_beat    <= 6'd0;
      bc_tree_buffer  <= 1'b0;
      stat_tree_error <= 1'b0;
    end else begin
      bc_tree_valid   <= beat_accept;
      bc_tree_beat    <= beat_index;
      bc_tree_buffer  <= receive_buffer;
      stat_tree_error <= framing_error;
    end
  end

  always_ff @(posedge clk) begin
    bc_tree_data <= edge_data;
  end

endmodule
