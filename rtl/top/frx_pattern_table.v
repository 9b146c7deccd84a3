module frx_pattern_table (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  // two macros side by side in width, no bank select
  frx_sram_256x64 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[63:0]),
    .rdata   (rdata[63:0])
  );

  frx_sram_256x64 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[127:64]),
    .rdata   (rdata[127:64])
  );

endmodule
