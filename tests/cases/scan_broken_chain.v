// ----------------------------------------------------------------------
// scan_broken_chain.v
// Two scan chains, the second broken at its middle flop
// ----------------------------------------------------------------------

module scan_broken_chain (test_clk,
    test_mode,
    scan_en,
    data_in,
    scan_in,
    scan_out);
  input test_clk;
  input test_mode;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clock;
  wire chain0_1;
  wire chain0_2;
  wire chain0_3;
  wire chain1_1;
  wire chain1_2;
  wire chain1_3;

  BUFx2_ASAP7_75t_R clock_buffer (.A(test_clk),
    .Y(clock));

  // Chain 0
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clock),
    .QN(chain0_1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clock),
    .QN(chain0_2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain0_1));
  SDFHx1_ASAP7_75t_R chain0_flop3 (.CLK(clock),
    .QN(chain0_3),
    .D(data_in),
    .SE(scan_en),
    .SI(chain0_2));
  BUFx2_ASAP7_75t_R chain0_out (.A(chain0_3),
    .Y(scan_out[0]));

  // Chain 1, whose middle flop still takes its own QN as before stitching
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clock),
    .QN(chain1_1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clock),
    .QN(chain1_2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain1_2));
  SDFHx1_ASAP7_75t_R chain1_flop3 (.CLK(clock),
    .QN(chain1_3),
    .D(data_in),
    .SE(scan_en),
    .SI(chain1_2));
  BUFx2_ASAP7_75t_R chain1_out (.A(chain1_3),
    .Y(scan_out[1]));
endmodule
