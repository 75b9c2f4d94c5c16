// -----------------------------------------------------------------------------
// slvt_heavy.v : netlist with two of five cells in SLVT
// -----------------------------------------------------------------------------

module zsa_channel (clk,
    link_cmd_valid,
    up_req_valid);
 input clk;
 input link_cmd_valid;
 output up_req_valid;

 wire command;
 wire command_q;
 wire request;
 wire request_q;

 BUFx2_ASAP7_75t_R input1 (.A(link_cmd_valid),
    .Y(command));
 DFFHQNx1_ASAP7_75t_L command_flop (.CLK(clk),
    .D(command),
    .QN(command_q));
 INVx2_ASAP7_75t_SL request_gate (.A(command_q),
    .Y(request));
 DFFHQNx1_ASAP7_75t_SL request_flop (.CLK(clk),
    .D(request),
    .QN(request_q));
 BUFx2_ASAP7_75t_R output1 (.A(request_q),
    .Y(up_req_valid));
 TAPCELL_ASAP7_75t_R tap1 ();
endmodule
