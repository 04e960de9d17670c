// ----------------------------------------------------------------------------
// tsc_score_accumulator.sv   Score read, add and write, and drain reads
// ----------------------------------------------------------------------------

module tsc_score_accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        run,
  input  logic        valid,
  input  logic [5:0]  document,
  input  logic        first,
  input  logic [15:0] leaf,
  input  logic        score_read,
  input  logic [4:0]  score_address,
  output logic        score_valid,
  output logic [63:0] score_data
);

  // Steps after level 7 cycle A: 1 cycle B, 2 cycle C and score read,
  // 3 leaf select, 4 add, 5 score write
  logic             accumulator_clk;
  logic [5:1]       step_valid;
  logic [5:1][5:0]  step_document;
  logic [3:1]       step_first;
  logic             score_clk;
  logic             accumulate_read;
  logic [4:0]       read_address;
  logic [1:0]       read_enable;
  logic [1:0]       write_enable;
  logic [1:0][31:0] read_data;
  logic [31:0]      old_score;
  logic [16:0]      low_sum;
  logic [15:0]      high_up;
  logic [15:0]      high_down;
  logic [15:0]      high_sum;
  logic [31:0]      sum;
  logic             drain_valid;

  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | (run & (valid | (|step_valid)))),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // --------------------------------------------------------------------------
  // Document pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[4:1], valid};
    end
  end

  always_ff @(posedge accumulator_clk) begin
    step_document <= {step_document[4:1], document};
    step_first    <= {step_first[2:1], first};
  end

  // --------------------------------------------------------------------------
  // Score banks: even documents in bank 0, odd ones in bank 1
  // --------------------------------------------------------------------------

  // The banks stop with the pipeline, so the old score stays on their
  // outputs through a hold. Drain reads come only while no tree is scored.
  tsc_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (run | score_read),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  // The first tree of a tile writes its leaf without reading the score
  assign accumulate_read = step_valid[2] & ~step_first[2];
  assign read_address    = score_read ? score_address : step_document[2][5:1];
  assign read_enable[0]  = score_read | (accumulate_read & ~step_document[2][0]);
  assign read_enable[1]  = score_read | (accumulate_read & step_document[2][0]);
  assign write_enable[0] = step_valid[5] & ~step_document[5][0];
  assign write_enable[1] = step_valid[5] & step_document[5][0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tsc_regfile_32x46 u_scores (
      .clk           (score_clk),
      .write_enable  (write_enable[bank]),
      .write_address (step_document[5][5:1]),
      .write_data    (sum),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Leaf select step: old score
  // --------------------------------------------------------------------------

  // The first tree of a tile adds its leaf to zero
  always_ff @(posedge accumulator_clk) begin
    old_score <= step_first[3] ? 32'd0 : read_data[step_document[3][0]];
  end

  // --------------------------------------------------------------------------
  // Add step
  // --------------------------------------------------------------------------

  // Carry select on the high half: the low carry adds one, the sign of the
  // leaf takes one away, so the high half is one of three values.
  assign low_sum   = {1'b0, old_score[15:0]} + {1'b0, leaf};
  assign high_up   = old_score[31:16] + 16'd1;
  assign high_down = old_score[31:16] - 16'd1;
  assign high_sum  = (low_sum[16] & ~leaf[15]) ? high_up :
                     (~low_sum[16] & leaf[15]) ? high_down : old_score[31:16];

  always_ff @(posedge accumulator_clk) begin
    sum <= {high_sum, low_sum[15:0]};
  end

  // --------------------------------------------------------------------------
  // Drain reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      drain_valid <= score_read;
      score_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_data <= drain_valid ? {read_data[1], read_data[0]} : 64'd0;
  end

endmodule
