// -----------------------------------------------------------------------------
// unit_cells_bad.v : channel netlist with a positional connection
// -----------------------------------------------------------------------------

module zsa_channel (clk,
    d,
    q);
  input clk;
  input d;
  output q;

  wire _0_;

  INVx1_ASAP7_75t_R _1_ (.A(d),
    .Y(_0_));
  DFFHQNx1_ASAP7_75t_R \u_cmd_queue.count[0]$_DFF_P_  (clk, _0_, q);
endmodule
