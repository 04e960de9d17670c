// ----------------------------------------------------------------------------
// scan_enable_cut.v   Two short chains, one flop's scan enable tied low
// ----------------------------------------------------------------------------

module scan_case (clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire gated_clk;
 wire enable_buffered;
 wire enable_low;
 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain0_4;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire chain1_3n;
 wire chain1_4;
 wire chain1_5;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 TIELOx1_ASAP7_75t_L enable_tie (.L(enable_low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(1'b0),
    .SE(test_mode),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R flop0_1 (.CLK(clk),
    .QN(chain0_1),
    .D(data_in),
    .SE(enable_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop0_2 (.CLK(gated_clk),
    .QN(chain0_2),
    .D(chain0_1),
    .SE(enable_buffered),
    .SI(chain0_1));
 SDFHx2_ASAP7_75t_L flop0_3 (.CLK(clk),
    .QN(chain0_3),
    .D(chain0_2),
    .SE(enable_buffered),
    .SI(chain0_2));
 SDFHx1_ASAP7_75t_R flop0_4 (.CLK(gated_clk),
    .QN(chain0_4),
    .D(chain0_3),
    .SE(enable_buffered),
    .SI(chain0_3));
 BUFx2_ASAP7_75t_R out_buffer0 (.A(chain0_4),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk),
    .QN(chain1_1),
    .D(data_in),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(chain1_1),
    .Y(chain1_2));
 SDFHx1_ASAP7_75t_R flop1_2 (.CLK(gated_clk),
    .QN(chain1_3),
    .D(data_in),
    .SE(enable_low),
    .SI(chain1_2));
 INVx1_ASAP7_75t_SL inverter (.A(chain1_3),
    .Y(chain1_3n));
 SDFHx1_ASAP7_75t_R flop1_3 (.CLK(clk),
    .QN(chain1_4),
    .D(chain1_1),
    .SE(enable_buffered),
    .SI(chain1_3n));
 SDFHx1_ASAP7_75t_R flop1_4 (.CLK(clk),
    .QN(chain1_5),
    .D(chain1_4),
    .SE(enable_buffered),
    .SI(chain1_4));
 BUFx2_ASAP7_75t_R out_buffer1 (.A(chain1_5),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_inverter (.A(chain0_4),
    .Y(data_out));
endmodule
