// -----------------------------------------------------------------------------
// icg_model.v : ICGx1 clock gate model for simulation
// -----------------------------------------------------------------------------

// The kit's Liberty gives this cell as a state table, which Yosys does not
// read, so the latch-before-AND behaviour is written out here.
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
