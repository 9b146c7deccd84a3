module frx_gf_square #(
  parameter COUNT = 1
) (
  input  wire [7:0] in,
  output wire [7:0] out
);

  function [7:0] alpha_power;
    input integer exponent;
    integer step;
    begin
      alpha_power = 8'h01;
      for (step = 0; step < exponent % 255; step = step + 1) begin
        alpha_power = {alpha_power[6:0], 1'b0} ^ ({8{alpha_power[7]}} & 8'h1d);
      end
    end
  endfunction

  // squaring is linear, so in^(2^COUNT) maps bit k to alpha^(k * 2^COUNT)
  wire [7:0] column [0:7];

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_column
      localparam [7:0] WEIGHT = alpha_power(k * (1 << COUNT));
      assign column[k] = {8{in[k]}} & WEIGHT;
    end
  endgenerate

  assign out = column[0] ^ column[1] ^ column[2] ^ column[3] ^ column[4] ^ column[5] ^ column[6] ^ column[7];

endmodule
