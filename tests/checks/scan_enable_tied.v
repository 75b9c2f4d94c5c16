// -----------------------------------------------------------------------------
// scan_enable_tied.v : channel-shaped netlist with one scan enable tied low
// -----------------------------------------------------------------------------

// Four chains of three SDFHx1 each. In chain 2 the middle flop has SE tied
// low, so its chain is stitched but does not shift.
module zsa_channel (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire data;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire q2_0;
 wire q2_1;
 wire q2_2;
 wire q3_0;
 wire q3_1;
 wire q3_2;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 NAND2xp5_ASAP7_75t_R data_gate (.A(rst_n),
    .B(q0_0),
    .Y(data));
 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk),
    .D(data),
    .QN(q0_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop0_1 (.CLK(clk),
    .D(data),
    .QN(q0_1),
    .SE(scan_en),
    .SI(q0_0));
 SDFHx1_ASAP7_75t_R flop0_2 (.CLK(clk),
    .D(data),
    .QN(q0_2),
    .SE(scan_en),
    .SI(q0_1));
 BUFx2_ASAP7_75t_R out0 (.A(q0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk),
    .D(data),
    .QN(q1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk),
    .D(data),
    .QN(q1_1),
    .SE(scan_en),
    .SI(q1_0));
 SDFHx1_ASAP7_75t_R flop1_2 (.CLK(clk),
    .D(data),
    .QN(q1_2),
    .SE(scan_en),
    .SI(q1_1));
 BUFx2_ASAP7_75t_R out1 (.A(q1_2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop2_0 (.CLK(clk),
    .D(data),
    .QN(q2_0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R flop2_1 (.CLK(clk),
    .D(data),
    .QN(q2_1),
    .SE(low),
    .SI(q2_0));
 SDFHx1_ASAP7_75t_R flop2_2 (.CLK(clk),
    .D(data),
    .QN(q2_2),
    .SE(scan_en),
    .SI(q2_1));
 BUFx2_ASAP7_75t_R out2 (.A(q2_2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop3_0 (.CLK(clk),
    .D(data),
    .QN(q3_0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R flop3_1 (.CLK(clk),
    .D(data),
    .QN(q3_1),
    .SE(scan_en),
    .SI(q3_0));
 SDFHx1_ASAP7_75t_R flop3_2 (.CLK(clk),
    .D(data),
    .QN(q3_2),
    .SE(scan_en),
    .SI(q3_1));
 BUFx2_ASAP7_75t_R out3 (.A(q3_2),
    .Y(scan_out[3]));
endmodule
