// ----------------------------------------------------------------------------
// reset_x_partition.v   Partition stand-in whose score_valid never resets
// ----------------------------------------------------------------------------

module tsc_partition (clk,
    ctl_buffer,
    ctl_first,
    ctl_run,
    ctl_start,
    doc_valid,
    rst_n,
    scan_en,
    score_read,
    score_valid,
    test_mode,
    tree_buffer,
    tree_valid,
    doc_beat,
    doc_data,
    scan_in,
    scan_out,
    score_addr,
    score_data,
    tree_beat,
    tree_data);
 input clk;
 input ctl_buffer;
 input ctl_first;
 input ctl_run;
 input ctl_start;
 input doc_valid;
 input rst_n;
 input scan_en;
 input score_read;
 output score_valid;
 input test_mode;
 input tree_buffer;
 input tree_valid;
 input [8:0] doc_beat;
 input [255:0] doc_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [4:0] score_addr;
 output [63:0] score_data;
 input [5:0] tree_beat;
 input [127:0] tree_data;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_R valid_flop (.CLK(clk),
    .QN(score_valid),
    .D(score_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R scan_buffer0 (.A(score_valid),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_buffer1 (.A(scan_in[1]),
    .Y(scan_out[1]));
 assign score_data = {64{low}};
endmodule
