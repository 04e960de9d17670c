// ----------------------------------------------------------------------------
// tsc_partition_control.sv   Slot counters, tree tokens and hold
// ----------------------------------------------------------------------------

module tsc_partition_control (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            reset,
  input  logic            run,
  input  logic            start,
  input  logic            start_first,
  input  logic            start_buffer,
  output logic [7:0]      phase,
  output logic [7:0]      level_valid,
  output logic [7:0][5:0] level_document,
  output logic            root_buffer,
  output logic [7:0]      stage_enable,
  output logic            last_first,
  output logic            leaf_enable,
  output logic            leaf_started,
  output logic            leaf_buffer
);

  logic            control_clk;
  logic [7:0]      active;
  logic [7:0][5:0] count;
  logic [7:0]      buffer;
  logic [7:0]      level_buffer;
  logic [7:0]      first;
  logic [7:0]      level_first;
  logic [7:0]      valid_b;
  logic [7:0]      valid_c;
  logic            valid_leaf;
  logic [7:1]      token;

  // The control state holds with the pipeline, but must see the reset
  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // --------------------------------------------------------------------------
  // Cycle A of every level
  // --------------------------------------------------------------------------

  // Level 0 takes document 0 in the cycle that the start pin register acts
  assign level_valid[0]  = start | active[0];
  assign level_buffer[0] = start ? start_buffer : buffer[0];
  assign level_first[0]  = start ? start_first : first[0];

  for (genvar level = 1; level < 8; level++) begin : g_level
    assign level_valid[level]  = active[level];
    assign level_buffer[level] = buffer[level];
    assign level_first[level]  = first[level];
    assign token[level]        = level_valid[level-1] & (count[level-1] == 6'd2);
  end

  assign level_document = count;
  assign root_buffer    = level_buffer[0];
  assign last_first     = first[7];

  // --------------------------------------------------------------------------
  // Slot counters and tokens
  // --------------------------------------------------------------------------

  // A counter wraps to zero after document 63, so an idle level is ready for
  // the next tree, and a tree that follows at once continues without a gap.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      active <= '0;
      count  <= '0;
      buffer <= '0;
      first  <= '0;
    end else begin
      for (int level = 0; level < 8; level++) begin
        count[level] <= count[level] + 6'(level_valid[level]);
      end

      active[0] <= level_valid[0] & (count[0] != 6'd63);
      buffer[0] <= level_buffer[0];
      first[0]  <= level_first[0];

      for (int level = 1; level < 8; level++) begin
        active[level] <= token[level] | (active[level] & (count[level] != 6'd63));
        if (token[level]) begin
          buffer[level] <= level_buffer[level-1];
          first[level]  <= level_first[level-1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycles B and C, clock enables
  // --------------------------------------------------------------------------

  always_ff @(posedge control_clk) begin
    if (reset) begin
      valid_b    <= '0;
      valid_c    <= '0;
      valid_leaf <= 1'b0;
    end else begin
      valid_b    <= level_valid;
      valid_c    <= valid_b;
      valid_leaf <= valid_c[7];
    end
  end

  assign stage_enable = {8{reset}} | ({8{run}} & (level_valid | valid_b | valid_c));
  assign leaf_enable  = run & valid_leaf;

  // --------------------------------------------------------------------------
  // Bank rotation
  // --------------------------------------------------------------------------

  // Bit p is set in run cycles whose count since reset is p modulo 8
  always_ff @(posedge control_clk) begin
    if (reset) begin
      phase <= 8'd1;
    end else begin
      phase <= {phase[6:0], phase[7]};
    end
  end

  // --------------------------------------------------------------------------
  // Leaf buffer in use
  // --------------------------------------------------------------------------

  // Both halves of the leaf store are free until level 7 takes a tree
  always_ff @(posedge control_clk) begin
    if (reset) begin
      leaf_started <= 1'b0;
    end else if (token[7]) begin
      leaf_started <= 1'b1;
    end
  end

  assign leaf_buffer = buffer[7];

endmodule
