module frx_gf_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output reg  [7:0] product
);

  // x^8 to x^14 reduced by p(x), lowest power in the low byte
  localparam [55:0] REDUCTION = 56'h13_87_cd_e8_74_3a_1d;

  reg [14:0] full;

  integer i;
  integer j;

  always @* begin
    full = 15'd0;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        full[i+j] = full[i+j] ^ (a[i] & b[j]);
      end
    end

    product = full[7:0];
    for (i = 0; i < 7; i = i + 1) begin
      product = product ^ ({8{full[8+i]}} & REDUCTION[8*i +: 8]);
    end
  end

endmodule
