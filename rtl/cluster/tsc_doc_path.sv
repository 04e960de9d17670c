// ----------------------------------------------------------------------------
// tsc_doc_path.sv   Document stream slave and row buses
// ----------------------------------------------------------------------------

module tsc_doc_path #(
  parameter int PARTITIONS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [PARTITIONS/2-1:0]          column_rst_n,

  // AXI4-Stream slave
  input  logic                             doc_tvalid,
  output logic                             doc_tready,
  input  logic [255:0]                     doc_tdata,
  input  logic                             doc_tlast,

  // Sequencer
  input  logic                             load_open,
  output logic                             tile_loaded,
  output logic                             tile_begin,
  output logic                             stat_doc_error,

  // Partition pins
  output logic [PARTITIONS-1:0]            doc_valid,
  output logic [PARTITIONS-1:0][8:0]       doc_beat,
  output logic [PARTITIONS-1:0][255:0]     doc_data
);

  // Port to the pins of a column 0 partition, in cycles
  localparam int DOC_PIN_LATENCY = 3;

  localparam int         COLUMNS      = PARTITIONS / 2;
  localparam logic [1:0] LAST_COLUMN  = 2'(COLUMNS - 1);

  // Tile end at stage 2, then on to the cycle its beat is at partition P-1
  localparam int         LOADED_DELAY = DOC_PIN_LATENCY + COLUMNS - 2;

  // ==========================================================================
  // Port register and ready
  // ==========================================================================

  logic         ready_q;
  logic         beat_valid_q;
  logic         beat_last_q;
  logic [255:0] beat_data_q;

  logic         accept;
  logic         ready_next;

  logic         dropping_q;
  logic         resync_q;
  logic         done_q;
  logic         row_q;
  logic [1:0]   column_q;
  logic [8:0]   local_q;

  logic         at_last;
  logic         at_penultimate;
  logic         in_tile;
  logic         forward;
  logic         complete;
  logic         framing_error;
  logic         early_end;
  logic         first_beat;
  logic         advance;
  logic         drop_end;
  logic         dropping_next;
  logic         done_next;
  logic         last_next;
  logic         column_wrap;

  assign accept = doc_tvalid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= doc_tlast;
    beat_data_q <= doc_tdata;
  end

  // The ready flop looks one beat ahead. It takes the framing state after the
  // beat in the port register, then the beat at the port, so a tile's last
  // beat closes the port in the next cycle without a skid entry. Where the
  // look-ahead is unsure (an early doc_tlast at beat 512P-2) it closes the
  // port for one cycle. A drop only starts in a tile that has taken its T,
  // whose LOAD stays open until it has loaded, so the port stays open.
  assign ready_next = dropping_next | (load_open & ~done_next & ~(accept & last_next));

  // ==========================================================================
  // Framing
  // ==========================================================================

  assign at_last        = row_q & (column_q == LAST_COLUMN) & (&local_q);
  assign at_penultimate = row_q & (column_q == LAST_COLUMN) & (local_q == 9'd510);

  assign in_tile        = beat_valid_q & ~dropping_q;
  assign forward        = in_tile & ~(at_last ^ beat_last_q);
  assign complete       = in_tile & at_last & beat_last_q;
  assign framing_error  = in_tile & (at_last ^ beat_last_q);
  assign early_end      = in_tile & beat_last_q & ~at_last;
  assign first_beat     = forward & ~row_q & (column_q == 2'd0) & (local_q == 9'd0);
  assign advance        = in_tile & ~at_last & ~beat_last_q;
  assign drop_end       = beat_valid_q & dropping_q & beat_last_q;

  assign dropping_next  = (dropping_q & ~drop_end) | (in_tile & at_last & ~beat_last_q);
  assign done_next      = (done_q & load_open) | complete;
  assign last_next      = at_last | (at_penultimate & beat_valid_q);

  assign column_wrap    = (&local_q) & (column_q == LAST_COLUMN);

  // Dropping starts after a tile's last beat that came without doc_tlast,
  // and the next beat that carries doc_tlast ends it. The first tile after
  // the core reset may be the rest of one that the source had begun, so its
  // early doc_tlast discards it without an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping_q <= 1'b0;
      resync_q   <= 1'b1;
      done_q     <= 1'b0;
    end else begin
      dropping_q <= dropping_next;
      resync_q   <= resync_q & ~(beat_valid_q & beat_last_q);
      done_q     <= done_next;
    end
  end

  // Beat position in the tile: row, column and local beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q    <= 1'b0;
      column_q <= 2'd0;
      local_q  <= 9'd0;
    end else if (complete | framing_error) begin
      row_q    <= 1'b0;
      column_q <= 2'd0;
      local_q  <= 9'd0;
    end else if (advance) begin
      row_q    <= row_q | column_wrap;
      column_q <= column_wrap ? 2'd0 : column_q + {1'b0, &local_q};
      local_q  <= local_q + 9'd1;
    end
  end

  // ==========================================================================
  // Sequencer events
  // ==========================================================================

  logic                    error_q;
  logic                    begin_q;
  logic [LOADED_DELAY-1:0] loaded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q  <= 1'b0;
      begin_q  <= 1'b0;
      loaded_q <= '0;
    end else begin
      error_q  <= framing_error & ~(resync_q & early_end);
      begin_q  <= first_beat;
      loaded_q <= {loaded_q[LOADED_DELAY-2:0], complete};
    end
  end

  assign tile_loaded    = loaded_q[LOADED_DELAY-1];
  assign tile_begin     = begin_q;
  assign stat_doc_error = error_q;

  // ==========================================================================
  // Row head
  // ==========================================================================

  logic [1:0]   route_valid_q;
  logic [1:0]   route_column_q;
  logic [8:0]   route_beat_q;
  logic [255:0] route_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid_q <= 2'b00;
    end else begin
      route_valid_q <= {forward & row_q, forward & ~row_q};
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      route_column_q <= column_q;
      route_beat_q   <= local_q;
      route_data_q   <= beat_data_q;
    end
  end

  // ==========================================================================
  // Row buses, one register bank per column
  // ==========================================================================

  for (genvar row = 0; row < 2; row++) begin : g_row

    logic [COLUMNS-1:0]        here_q;
    logic [COLUMNS-1:0][8:0]   beat_q;
    logic [COLUMNS-1:0][255:0] data_q;
    logic [COLUMNS-2:0]        onward_q;
    logic [COLUMNS-3:0][1:0]   target_q;

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column

      logic         in_valid;
      logic [8:0]   in_beat;
      logic [255:0] in_data;

      if (column == 0) begin : g_head
        assign in_valid = route_valid_q[row];
        assign in_beat  = route_beat_q;
        assign in_data  = route_data_q;
      end else begin : g_chain
        assign in_valid = onward_q[column-1];
        assign in_beat  = beat_q[column-1];
        assign in_data  = data_q[column-1];
      end

      // A beat stops at its own column; every beat that reaches the last
      // column is for it
      if (column < COLUMNS - 1) begin : g_pass
        logic [1:0] in_target;

        if (column == 0) begin : g_head_target
          assign in_target = route_column_q;
        end else begin : g_chain_target
          assign in_target = target_q[column-1];
        end

        always_ff @(posedge clk) begin
          if (!column_rst_n[column]) begin
            here_q[column]   <= 1'b0;
            onward_q[column] <= 1'b0;
          end else begin
            here_q[column]   <= in_valid & (in_target == 2'(column));
            onward_q[column] <= in_valid & (in_target != 2'(column));
          end
        end

        if (column < COLUMNS - 2) begin : g_target
          always_ff @(posedge clk) begin
            if (in_valid) begin
              target_q[column] <= in_target;
            end
          end
        end
      end else begin : g_end
        always_ff @(posedge clk) begin
          if (!column_rst_n[column]) begin
            here_q[column] <= 1'b0;
          end else begin
            here_q[column] <= in_valid;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          beat_q[column] <= in_beat;
          data_q[column] <= in_data;
        end
      end

      assign doc_valid[row*COLUMNS+column] = here_q[column];
      assign doc_beat[row*COLUMNS+column]  = beat_q[column];
      assign doc_data[row*COLUMNS+column]  = data_q[column];

    end

  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign doc_tready = ready_q;

endmodule
