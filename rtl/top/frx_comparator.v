module frx_comparator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ref_enable,
  input  wire        aligned,
  input  wire [31:0] compare_mask,

  input  wire        cmp_in_valid,
  input  wire [63:0] cmp_in_data,
  input  wire [63:0] cmp_in_expected,
  input  wire [15:0] cmp_in_x,
  input  wire [15:0] cmp_in_y,
  input  wire        cmp_in_reaim,
  input  wire        cmp_in_reaim_frame,
  input  wire        cmp_in_reaim_line,
  // a faulty word is compared like any other
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        cmp_in_fault,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg         res_valid,
  output reg  [15:0] res_x,
  output reg  [15:0] res_y,
  output reg  [1:0]  res_mismatch,
  output reg  [29:0] res_diff,
  output reg         res_reaim,
  output reg         res_frame,
  output reg         res_line,
  output reg         res_active,

  output wire        inc_compared,
  output wire [1:0]  inc_mismatch_pixels
);

  wire active  = ref_enable & aligned;
  wire compare = cmp_in_valid & active;

  wire [63:0] difference = (cmp_in_data ^ cmp_in_expected) & {compare_mask, compare_mask};
  wire        mismatch0  = |difference[31:0];
  wire        mismatch1  = |difference[63:32];

  // result flags
  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_mismatch <= 2'b00;
      res_reaim    <= 1'b0;
      res_frame    <= 1'b0;
      res_line     <= 1'b0;
      res_active   <= 1'b0;
    end else begin
      res_valid    <= compare;
      res_mismatch <= {mismatch1 & compare, mismatch0 & compare};
      res_reaim    <= cmp_in_reaim;
      res_frame    <= cmp_in_reaim_frame;
      res_line     <= cmp_in_reaim_line;
      res_active   <= active;
    end
  end

  // position and difference
  wire result_clk;

  frx_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (cmp_in_valid | cmp_in_reaim),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always @(posedge result_clk) begin
    res_x    <= cmp_in_x;
    res_y    <= cmp_in_y;
    res_diff <= mismatch0 ? difference[29:0] : difference[61:32];
  end

  // counter increments
  assign inc_compared        = res_valid;
  assign inc_mismatch_pixels = {res_mismatch[1] & res_mismatch[0], res_mismatch[1] ^ res_mismatch[0]};

endmodule
