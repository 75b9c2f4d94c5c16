// -----------------------------------------------------------------------------
// clock_skewed.v : channel-shaped netlist with one flop clocked late
// -----------------------------------------------------------------------------

// The flop on up_req_ready is clocked through a string of delay cells, so
// the tree is well over the insertion and skew limits.
module zsa_channel (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    link_cmd_valid,
    link_cmd_ready,
    up_req_ready,
    up_req_valid);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input link_cmd_valid;
 output link_cmd_ready;
 input up_req_ready;
 output up_req_valid;

 wire clk_root;
 wire early_q;
 wire late_q;
 wire clk_delay1;
 wire clk_delay2;
 wire clk_delay3;
 wire clk_delay4;
 wire clk_delay5;
 wire clk_delay6;
 wire clk_delay7;
 wire clk_delay8;
 wire clk_delay9;
 wire clk_delay10;
 wire clk_delay11;
 wire clk_delay12;
 wire clk_delay13;
 wire clk_delay14;
 wire clk_delay15;
 wire clk_delay16;

 BUFx4_ASAP7_75t_R clock_root (.A(clk),
    .Y(clk_root));
 HB4xp67_ASAP7_75t_R clock_delay1 (.A(clk_root),
    .Y(clk_delay1));
 HB4xp67_ASAP7_75t_R clock_delay2 (.A(clk_delay1),
    .Y(clk_delay2));
 HB4xp67_ASAP7_75t_R clock_delay3 (.A(clk_delay2),
    .Y(clk_delay3));
 HB4xp67_ASAP7_75t_R clock_delay4 (.A(clk_delay3),
    .Y(clk_delay4));
 HB4xp67_ASAP7_75t_R clock_delay5 (.A(clk_delay4),
    .Y(clk_delay5));
 HB4xp67_ASAP7_75t_R clock_delay6 (.A(clk_delay5),
    .Y(clk_delay6));
 HB4xp67_ASAP7_75t_R clock_delay7 (.A(clk_delay6),
    .Y(clk_delay7));
 HB4xp67_ASAP7_75t_R clock_delay8 (.A(clk_delay7),
    .Y(clk_delay8));
 HB4xp67_ASAP7_75t_R clock_delay9 (.A(clk_delay8),
    .Y(clk_delay9));
 HB4xp67_ASAP7_75t_R clock_delay10 (.A(clk_delay9),
    .Y(clk_delay10));
 HB4xp67_ASAP7_75t_R clock_delay11 (.A(clk_delay10),
    .Y(clk_delay11));
 HB4xp67_ASAP7_75t_R clock_delay12 (.A(clk_delay11),
    .Y(clk_delay12));
 HB4xp67_ASAP7_75t_R clock_delay13 (.A(clk_delay12),
    .Y(clk_delay13));
 HB4xp67_ASAP7_75t_R clock_delay14 (.A(clk_delay13),
    .Y(clk_delay14));
 HB4xp67_ASAP7_75t_R clock_delay15 (.A(clk_delay14),
    .Y(clk_delay15));
 HB4xp67_ASAP7_75t_R clock_delay16 (.A(clk_delay15),
    .Y(clk_delay16));
 DFFHQNx1_ASAP7_75t_R early_flop (.CLK(clk_root),
    .D(link_cmd_valid),
    .QN(early_q));
 DFFHQNx1_ASAP7_75t_R late_flop (.CLK(clk_delay16),
    .D(up_req_ready),
    .QN(late_q));
 BUFx2_ASAP7_75t_R early_out (.A(early_q),
    .Y(link_cmd_ready));
 BUFx2_ASAP7_75t_R late_out (.A(late_q),
    .Y(up_req_valid));
endmodule
