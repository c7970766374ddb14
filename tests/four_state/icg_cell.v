// The design instantiates the LVT clock gate, for which the kit ships no
// simulation model. The RVT cell has the same function and pins, so this
// module forwards to the kit's RVT model.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
