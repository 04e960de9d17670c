// ----------------------------------------------------------------------------
// tsc_score_path.sv   Score drain, column merge and stream master
// ----------------------------------------------------------------------------

module tsc_score_path #(
  parameter int PARTITIONS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PARTITIONS/2-1:0]      column_rst_n,
  input  logic                         east_rst_n,

  // Sequencer
  input  logic                         drain_start,
  output logic                         drain_busy,
  output logic                         stat_tile_done,

  // Partition pins
  output logic [PARTITIONS-1:0]        score_read,
  output logic [PARTITIONS-1:0][4:0]   score_addr,
  input  logic [PARTITIONS-1:0]        score_valid,
  input  logic [PARTITIONS-1:0][63:0]  score_data,

  // AXI4-Stream master
  output logic                         score_tvalid,
  input  logic                         score_tready,
  output logic [63:0]                  score_tdata,
  output logic                         score_tlast
);

  localparam int         COLUMNS     = PARTITIONS / 2;
  localparam logic [7:0] LAST_BEAT   = 8'(32 * PARTITIONS - 1);

  // Sized so that a credit returns before the request side runs dry: one
  // cycle to issue, 4 + COLUMNS to the merge, 2 through the FIFO and
  // COLUMNS back, which is at most 16 for four columns
  localparam int         FIFO_DEPTH  = 16;
  localparam logic [4:0] FULL_CREDIT = 5'(FIFO_DEPTH);

  // ==========================================================================
  // Request issue (west strip)
  // ==========================================================================

  logic       active_q;
  logic [7:0] request_q;
  logic [4:0] credits_q;
  logic       head_valid_q;
  logic [2:0] head_partition_q;
  logic [4:0] head_address_q;

  logic       issue;
  logic       active_next;
  logic       credit_return;
  logic       in_flight;

  assign issue       = active_q & (credits_q != 5'd0);
  assign active_next = drain_start | (active_q & ~(issue & (request_q == LAST_BEAT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      request_q <= 8'd0;
      credits_q <= FULL_CREDIT;
    end else begin
      active_q  <= active_next;
      request_q <= drain_start ? 8'd0 : request_q + {7'd0, issue};
      credits_q <= credits_q - {4'd0, issue} + {4'd0, credit_return};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      head_partition_q <= request_q[7:5];
      head_address_q   <= request_q[4:0];
    end
  end

  // ==========================================================================
  // Requests east, one register bank per column
  // ==========================================================================

  logic [COLUMNS-2:0]      column_valid_q;
  logic [COLUMNS-2:0][2:0] column_partition_q;
  logic [COLUMNS-1:0][4:0] column_address_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_request

    logic       in_valid;
    logic [2:0] in_partition;
    logic [4:0] in_address;
    logic [1:0] read_q;

    if (column == 0) begin : g_head
      assign in_valid     = head_valid_q;
      assign in_partition = head_partition_q;
      assign in_address   = head_address_q;
    end else begin : g_chain
      assign in_valid     = column_valid_q[column-1];
      assign in_partition = column_partition_q[column-1];
      assign in_address   = column_address_q[column-1];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[column]) begin
        read_q <= 2'b00;
      end else begin
        read_q[0] <= in_valid & (in_partition == 3'(column));
        read_q[1] <= in_valid & (in_partition == 3'(column + COLUMNS));
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        column_address_q[column] <= in_address;
      end
    end

    if (column < COLUMNS - 1) begin : g_pass
      always_ff @(posedge clk) begin
        if (!column_rst_n[column]) begin
          column_valid_q[column] <= 1'b0;
        end else begin
          column_valid_q[column] <= in_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          column_partition_q[column] <= in_partition;
        end
      end
    end

    assign score_read[column]         = read_q[0];
    assign score_read[column+COLUMNS] = read_q[1];
    assign score_addr[column]         = column_address_q[column];
    assign score_addr[column+COLUMNS] = column_address_q[column];

  end

  // Busy until the last read has been at the pins of partition P-1
  assign in_flight = issue | head_valid_q | (|column_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= active_next | in_flight;
    end
  end

  // ==========================================================================
  // Response merge east, one register bank per column
  // ==========================================================================

  // A partition drives zero data without score_valid, so a plain OR merges
  logic [COLUMNS-1:0]       merge_valid_q;
  logic [COLUMNS-1:0][63:0] merge_data_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_merge

    logic        west_valid;
    logic [63:0] west_data;

    if (column == 0) begin : g_head
      assign west_valid = 1'b0;
      assign west_data  = 64'd0;
    end else begin : g_chain
      assign west_valid = merge_valid_q[column-1];
      assign west_data  = merge_data_q[column-1];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[column]) begin
        merge_valid_q[column] <= 1'b0;
      end else begin
        merge_valid_q[column] <= west_valid | score_valid[column] | score_valid[column+COLUMNS];
      end
    end

    always_ff @(posedge clk) begin
      merge_data_q[column] <= west_data | score_data[column] | score_data[column+COLUMNS];
    end

  end

  // ==========================================================================
  // Skid FIFO (east strip)
  // ==========================================================================

  logic        write;
  logic [7:0]  beat_q;
  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [64:0] entry_q [FIFO_DEPTH];
  logic        empty;
  logic        pop;

  assign write = merge_valid_q[COLUMNS-1];
  assign empty = (write_pointer_q == read_pointer_q);

  // The last flag is restored by counting, since every drain has 32P beats
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      beat_q          <= 8'd0;
      write_pointer_q <= 5'd0;
    end else if (write) begin
      beat_q          <= (beat_q == LAST_BEAT) ? 8'd0 : beat_q + 8'd1;
      write_pointer_q <= write_pointer_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry_q[write_pointer_q[3:0]] <= {beat_q == LAST_BEAT, merge_data_q[COLUMNS-1]};
    end
  end

  // ==========================================================================
  // Stream master
  // ==========================================================================

  logic        out_valid_q;
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        done_q;

  assign pop = (~out_valid_q | score_tready) & ~empty;

  // score_tready arrives late, so it only selects between precomputed values
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      read_pointer_q <= 5'd0;
      out_valid_q    <= 1'b0;
      done_q         <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer_q <= read_pointer_q + 5'd1;
      end
      out_valid_q <= pop | (out_valid_q & ~score_tready);
      done_q      <= out_valid_q & score_tready & out_last_q;
    end
  end

  // The last flag is reset so that score_tlast is never unknown
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      out_last_q <= 1'b0;
    end else if (pop) begin
      out_last_q <= entry_q[read_pointer_q[3:0]][64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= entry_q[read_pointer_q[3:0]][63:0];
    end
  end

  assign score_tvalid   = out_valid_q;
  assign score_tdata    = out_data_q;
  assign score_tlast    = out_last_q;
  assign stat_tile_done = done_q;

  // ==========================================================================
  // Credit return west, one register per column
  // ==========================================================================

  // Bit 0 stands at the last column and the last bit at column 0
  logic [COLUMNS-1:0] credit_q;

  for (genvar stage = 0; stage < COLUMNS; stage++) begin : g_credit

    logic in_credit;

    if (stage == 0) begin : g_head
      assign in_credit = pop;
    end else begin : g_chain
      assign in_credit = credit_q[stage-1];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[COLUMNS-1-stage]) begin
        credit_q[stage] <= 1'b0;
      end else begin
        credit_q[stage] <= in_credit;
      end
    end

  end

  assign credit_return = credit_q[COLUMNS-1];

endmodule
