// ----------------------------------------------------------------------------
// tsc_seq_leaf.sv   Copy of the partitions' leaf queue occupancy
// ----------------------------------------------------------------------------

module tsc_seq_leaf (
  input  logic clk,
  input  logic rst_n,

  // Stage 2 outputs of this cycle
  input  logic       push,
  input  logic       push_buffer,
  input  logic       push_final,
  input  logic       switch,
  input  logic       switch_buffer,

  // The last word of the latest whole tree leaves the queue next cycle at
  // the latest
  output logic       tree_drained
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] entry_buffer;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [3:0]       behind;
  logic [3:0]       behind_next;
  logic             started;
  logic             read_buffer;
  logic             pop;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Same rule as the partition: the head word leaves whenever its half is
  // not the one that level 7 reads. Both halves are free until the first
  // switch after reset.
  assign count = write_pointer - read_pointer;
  assign pop   = (count != 4'd0) & (~started | (entry_buffer[read_pointer[2:0]] != read_buffer));

  assign count_next  = count + {3'd0, push} - {3'd0, pop};

  // Words from the head through the last word of the latest whole tree
  assign behind_next = push_final ? count_next : behind - {3'd0, pop & (behind != 4'd0)};

  assign tree_drained = behind_next <= 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      behind        <= 4'd0;
      started       <= 1'b0;
      read_buffer   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer  <= read_pointer + {3'd0, pop};
      behind        <= behind_next;
      if (switch) begin
        started     <= 1'b1;
        read_buffer <= switch_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_buffer[write_pointer[2:0]] <= push_buffer;
    end
  end

endmodule
