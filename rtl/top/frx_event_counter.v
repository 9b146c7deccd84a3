module frx_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire [1:0]  increment,
  output reg  [31:0] count
);

  wire [32:0] sum = {1'b0, count} + {31'd0, increment};
  wire        full = &count;
  wire        count_clk;

  frx_clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | ((|increment) & ~full)),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n || clear) begin
      count <= 32'd0;
    end else if (sum[32]) begin
      count <= 32'hffffffff;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
