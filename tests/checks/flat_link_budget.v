// -----------------------------------------------------------------------------
// flat_link_budget.v : partition inputs late for their own budgets only
// -----------------------------------------------------------------------------

// The top's command register reaches a link input of u_channel2 and a
// functional input of u_header through four delay cells, so both arrive about
// 550 ps after the mean clock arrival: inside 577.2 ps, but outside the link's
// 500 ps and the header's 488.4 ps.
module zsa_channel (clk,
    link_cmd_valid,
    up_req_valid);
 input clk;
 input link_cmd_valid;
 output up_req_valid;

 wire command;
 wire command_held;
 wire command_q;
 wire request_q;

 BUFx2_ASAP7_75t_R input1 (.A(link_cmd_valid),
    .Y(command));
 DFFHQNx1_ASAP7_75t_R command_flop (.CLK(clk),
    .D(command),
    .QN(command_q));
 DFFHQNx1_ASAP7_75t_R request_flop (.CLK(clk),
    .D(command_q),
    .QN(request_q));
 BUFx2_ASAP7_75t_R output1 (.A(request_q),
    .Y(up_req_valid));
endmodule

module zsa_header (clk,
    req_valid,
    rsp_valid);
 input clk;
 input req_valid;
 output rsp_valid;

 wire request;
 wire request_q;

 BUFx2_ASAP7_75t_R input1 (.A(req_valid),
    .Y(request));
 DFFHQNx1_ASAP7_75t_R request_flop (.CLK(clk),
    .D(request),
    .QN(request_q));
 BUFx2_ASAP7_75t_R output1 (.A(request_q),
    .Y(rsp_valid));
endmodule

module chert_zsa (clk,
    rst_n,
    reg_clk,
    reg_rst_n,
    scan_en,
    scan_in,
    scan_out,
    core0_cmd_valid,
    core0_cmd_ready,
    axi_arready,
    axi_arvalid,
    reg_req,
    reg_ack);
 input clk;
 input rst_n;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input [23:0] scan_in;
 output [23:0] scan_out;
 input core0_cmd_valid;
 output core0_cmd_ready;
 input axi_arready;
 output axi_arvalid;
 input reg_req;
 output reg_ack;

 wire command;
 wire command_q;
 wire header_q;
 wire [3:0] request;
 wire response;
 wire ready_q;
 wire late1;
 wire late2;
 wire late3;
 wire late4;

 BUFx2_ASAP7_75t_R input1 (.A(core0_cmd_valid),
    .Y(command));
 HB1xp67_ASAP7_75t_R hold_delay (.A(command),
    .Y(command_held));
 DFFHQNx1_ASAP7_75t_R command_flop (.CLK(clk),
    .D(command_held),
    .QN(command_q));
 HB4xp67_ASAP7_75t_R late_delay1 (.A(command_q),
    .Y(late1));
 HB4xp67_ASAP7_75t_R late_delay2 (.A(late1),
    .Y(late2));
 HB4xp67_ASAP7_75t_R late_delay3 (.A(late2),
    .Y(late3));
 HB4xp67_ASAP7_75t_R late_delay4 (.A(late3),
    .Y(late4));
 zsa_channel u_channel0 (.clk(clk),
    .link_cmd_valid(command_q),
    .up_req_valid(request[0]));
 zsa_channel u_channel1 (.clk(clk),
    .link_cmd_valid(command_q),
    .up_req_valid(request[1]));
 zsa_channel u_channel2 (.clk(clk),
    .link_cmd_valid(late4),
    .up_req_valid(request[2]));
 zsa_channel u_channel3 (.clk(clk),
    .link_cmd_valid(command_q),
    .up_req_valid(request[3]));
 zsa_header u_header (.clk(clk),
    .req_valid(late4),
    .rsp_valid(response));
 DFFHQNx1_ASAP7_75t_R header_flop (.CLK(clk),
    .D(response),
    .QN(header_q));
 AND4x1_ASAP7_75t_R ready_gate (.A(request[1]),
    .B(request[2]),
    .C(request[3]),
    .D(header_q),
    .Y(ready_q));
 BUFx2_ASAP7_75t_R output1 (.A(ready_q),
    .Y(core0_cmd_ready));
endmodule
