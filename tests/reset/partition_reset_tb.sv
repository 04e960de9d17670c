// ----------------------------------------------------------------------------
// partition_reset_tb.sv   Four-state reset test of the partition netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module partition_reset_tb;

  localparam real PERIOD       = 0.943;
  localparam int  RESET_CYCLES = 8;
  localparam int  STRETCH      = 800;
  localparam int  PHASES       = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tree_valid;
  logic [5:0]   tree_beat;
  logic         tree_buffer;
  logic [127:0] tree_data;
  logic         ctl_run;
  logic         ctl_start;
  logic         ctl_first;
  logic         ctl_buffer;
  logic         doc_valid;
  logic [8:0]   doc_beat;
  logic [255:0] doc_data;
  logic         score_read;
  logic [4:0]   score_addr;
  wire          score_valid;
  wire  [63:0]  score_data;
  wire  [1:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

  tsc_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .tree_valid  (tree_valid),
    .tree_beat   (tree_beat),
    .tree_buffer (tree_buffer),
    .tree_data   (tree_data),
    .ctl_run     (ctl_run),
    .ctl_start   (ctl_start),
    .ctl_first   (ctl_first),
    .ctl_buffer  (ctl_buffer),
    .doc_valid   (doc_valid),
    .doc_beat    (doc_beat),
    .doc_data    (doc_data),
    .score_read  (score_read),
    .score_addr  (score_addr),
    .score_valid (score_valid),
    .score_data  (score_data)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int run_cycles;
  int tree_count;

  // Legal control: a tree start every 64 run cycles, on a multiple of 8
  task automatic drive_cycle();
    tree_valid  = ($urandom % 2) == 0;
    tree_data   = {$urandom, $urandom, $urandom, $urandom};
    doc_valid   = ($urandom % 2) == 0;
    doc_data    = {8{$urandom}};
    ctl_run     = ($urandom % 8) != 0;
    ctl_start   = ctl_run && (run_cycles % 64 == 0);
    ctl_first   = ctl_start && (tree_count % 3 == 0);
    ctl_buffer  = tree_count[0];
    score_read  = ($urandom % 4) == 0;
    score_addr  = $urandom;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      run_cycles  <= 0;
      tree_count  <= 0;
      tree_beat   <= 6'd0;
      tree_buffer <= 1'b0;
      doc_beat    <= 9'd0;
    end else begin
      if (ctl_run)
        run_cycles <= run_cycles + 1;
      if (ctl_start)
        tree_count <= tree_count + 1;
      if (tree_valid) begin
        tree_beat <= tree_beat + 6'd1;
        if (tree_beat == 6'd63)
          tree_buffer <= ~tree_buffer;
      end
      if (doc_valid)
        doc_beat <= doc_beat + 9'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    phase    = -1;
  int    checked  [PHASES];
  int    unknown  [PHASES];
  string names    [PHASES] = '{"power_on", "core_reset"};

  int    answers  [PHASES];
  bit    first_edge = 1'b1;

  // score_data must read zero, and so be known, while score_valid is low
  always @(posedge clk) begin
    if (first_edge)
      $display("RESET START score_valid %b at the first edge", score_valid);
    first_edge <= 1'b0;
    if (phase >= 0) begin
      checked[phase]++;
      if (score_valid === 1'b1)
        answers[phase]++;
      if ($isunknown(score_valid) || (score_valid === 1'b0 && $isunknown(score_data))) begin
        if (unknown[phase] < 5)
          $display("RESET UNKNOWN %s cycle %0d: score_valid %b score_data %h",
                   names[phase], checked[phase], score_valid, score_data);
        unknown[phase]++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_then_stretch(int index);
    @(negedge clk);
    phase = -1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      drive_cycle();
      @(negedge clk);
    end
    rst_n = 1'b1;
    phase = index;
    repeat (STRETCH) begin
      drive_cycle();
      @(negedge clk);
    end
  endtask

  initial begin
    int failed;
    for (int index = 0; index < PHASES; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      answers[index] = 0;
    end
    rst_n      = 1'b0;
    run_cycles = 0;
    tree_count = 0;
    drive_cycle();

    // From X, then a second reset in mid-traffic
    reset_then_stretch(0);
    reset_then_stretch(1);

    failed = 0;
    for (int index = 0; index < PHASES; index++) begin
      $display("RESET PHASE %s clk_cycles %0d pclk_cycles 0 unknown %0d (score reads answered %0d)",
               names[index], checked[index], unknown[index], answers[index]);
      if (unknown[index] != 0 || checked[index] == 0)
        failed++;
    end
    if (failed != 0) begin
      $display("RESET FAIL: %0d phases with unknown outputs", failed);
      $error("unknown outputs after reset");
    end else
      $display("RESET PASS: %0d phases", PHASES);
    $finish;
  end

endmodule
