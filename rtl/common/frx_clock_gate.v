module frx_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire rst_n,
  input  wire scan_en,
  output wire gclk
);

  // open while the local reset is asserted, so gated registers still take their reset
  wire open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
