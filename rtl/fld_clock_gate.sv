// Region clock gate built on the kit's integrated clock gate cell.
module fld_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Instantiated, not inferred, so that synthesis keeps the cell and the
  // simulator sees the latch of the cell itself rather than an always_latch.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
