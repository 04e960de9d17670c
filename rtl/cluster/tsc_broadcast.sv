// ----------------------------------------------------------------------------
// tsc_broadcast.sv   Channel head and column banks to the partitions
// ----------------------------------------------------------------------------

module tsc_broadcast #(
  parameter int PARTITIONS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          partition_rst_n,

  // Stage 2
  input  logic                          bc_tree_valid,
  input  logic [5:0]                    bc_tree_beat,
  input  logic                          bc_tree_buffer,
  input  logic [127:0]                  bc_tree_data,
  input  logic                          bc_ctl_run,
  input  logic                          bc_ctl_start,
  input  logic                          bc_ctl_first,
  input  logic                          bc_ctl_buffer,

  // Partition pins. Entry p of each array goes to the same-named pin of
  // partition p (part_rst_n to rst_n):
  //   part_rst_n        [P-1:0]          core reset, active low
  //   part_tree_valid   [P-1:0]          tree_valid
  //   part_tree_beat    [P-1:0][5:0]     tree_beat
  //   part_tree_buffer  [P-1:0]          tree_buffer
  //   part_tree_data    [P-1:0][127:0]   tree_data
  //   part_ctl_run      [P-1:0]          ctl_run
  //   part_ctl_start    [P-1:0]          ctl_start
  //   part_ctl_first    [P-1:0]          ctl_first
  //   part_ctl_buffer   [P-1:0]          ctl_buffer
  output logic [PARTITIONS-1:0]         part_rst_n,
  output logic [PARTITIONS-1:0]         part_tree_valid,
  output logic [PARTITIONS-1:0][5:0]    part_tree_beat,
  output logic [PARTITIONS-1:0]         part_tree_buffer,
  output logic [PARTITIONS-1:0][127:0]  part_tree_data,
  output logic [PARTITIONS-1:0]         part_ctl_run,
  output logic [PARTITIONS-1:0]         part_ctl_start,
  output logic [PARTITIONS-1:0]         part_ctl_first,
  output logic [PARTITIONS-1:0]         part_ctl_buffer
);

  localparam int COLUMNS = PARTITIONS / 2;

  // ==========================================================================
  // Stage 3, channel head
  // ==========================================================================

  logic         head_rst_n;
  logic         head_tree_valid;
  logic [5:0]   head_tree_beat;
  logic         head_tree_buffer;
  logic [127:0] head_tree_data;
  logic         head_ctl_run;
  logic         head_ctl_start;
  logic         head_ctl_first;
  logic         head_ctl_buffer;

  // The partitions' reset chain has an input of its own, apart from the
  // head bank's reset. Both release on the same edge.
  always_ff @(posedge clk) begin
    head_rst_n <= partition_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tree_valid  <= 1'b0;
      head_tree_beat   <= 6'd0;
      head_tree_buffer <= 1'b0;
      head_ctl_run     <= 1'b0;
      head_ctl_start   <= 1'b0;
      head_ctl_first   <= 1'b0;
      head_ctl_buffer  <= 1'b0;
    end else begin
      head_tree_valid  <= bc_tree_valid;
      head_tree_beat   <= bc_tree_beat;
      head_tree_buffer <= bc_tree_buffer;
      head_ctl_run     <= bc_ctl_run;
      head_ctl_start   <= bc_ctl_start;
      head_ctl_first   <= bc_ctl_first;
      head_ctl_buffer  <= bc_ctl_buffer;
    end
  end

  always_ff @(posedge clk) begin
    head_tree_data <= bc_tree_data;
  end

  // ==========================================================================
  // Stage 4, one bank per column
  // ==========================================================================

  // Each bank drives the partitions of its column, one in each row. Its reset
  // comes from a register of its own, so every partition leaves reset in the
  // same cycle. The banks are equal by design and must not be merged.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column

    logic         column_rst_n;
    logic         column_tree_valid;
    logic [5:0]   column_tree_beat;
    logic         column_tree_buffer;
    logic [127:0] column_tree_data;
    logic         column_ctl_run;
    logic         column_ctl_start;
    logic         column_ctl_first;
    logic         column_ctl_buffer;

    always_ff @(posedge clk) begin
      column_rst_n <= head_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        column_tree_valid  <= 1'b0;
        column_tree_beat   <= 6'd0;
        column_tree_buffer <= 1'b0;
        column_ctl_run     <= 1'b0;
        column_ctl_start   <= 1'b0;
        column_ctl_first   <= 1'b0;
        column_ctl_buffer  <= 1'b0;
      end else begin
        column_tree_valid  <= head_tree_valid;
        column_tree_beat   <= head_tree_beat;
        column_tree_buffer <= head_tree_buffer;
        column_ctl_run     <= head_ctl_run;
        column_ctl_start   <= head_ctl_start;
        column_ctl_first   <= head_ctl_first;
        column_ctl_buffer  <= head_ctl_buffer;
      end
    end

    always_ff @(posedge clk) begin
      column_tree_data <= head_tree_data;
    end

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int PARTITION = column + row * COLUMNS;

      assign part_rst_n[PARTITION]       = column_rst_n;
      assign part_tree_valid[PARTITION]  = column_tree_valid;
      assign part_tree_beat[PARTITION]   = column_tree_beat;
      assign part_tree_buffer[PARTITION] = column_tree_buffer;
      assign part_tree_data[PARTITION]   = column_tree_data;
      assign part_ctl_run[PARTITION]     = column_ctl_run;
      assign part_ctl_start[PARTITION]   = column_ctl_start;
      assign part_ctl_first[PARTITION]   = column_ctl_first;
      assign part_ctl_buffer[PARTITION]  = column_ctl_buffer;
    end

  end

endmodule
