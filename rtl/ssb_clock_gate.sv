// Integrated clock gate of the ASAP7 library, the only clock gate cell in the design.
module ssb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en for functional gates, test_mode for the dividers
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
