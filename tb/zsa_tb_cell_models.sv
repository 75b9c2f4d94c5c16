// -----------------------------------------------------------------------------
// zsa_tb_cell_models.sv : kit cell models for the probe bench
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
