module frx_sram_256x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // no access while shifting, and no clock edge at the macro unless it is accessed
  wire enable = ce & ~scan_en;
  wire macro_clk;

  frx_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
