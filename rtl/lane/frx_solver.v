module frx_solver (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       flush,
  input  wire       in_valid,
  input  wire [1:0] in_codeword,
  input  wire [1:0] in_tag,
  input  wire [7:0] in_syndrome0,
  input  wire [7:0] in_syndrome1,
  input  wire [7:0] in_syndrome2,
  input  wire [7:0] in_syndrome3,
  output wire       out_valid,
  output wire [1:0] out_codeword,
  output wire [1:0] out_tag,
  output wire [7:0] out_sigma0,
  output wire [7:0] out_sigma1,
  output wire [7:0] out_sigma2,
  output wire [7:0] out_a,
  output wire [7:0] out_b,
  output wire [1:0] out_errors,
  output wire       out_uncorrectable
);

  // valid and codeword identity
  reg [7:0] valid_pipe;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_pipe <= 8'd0;
    end else begin
      valid_pipe <= {valid_pipe[6:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[7];

  frx_pipe #(.WIDTH(4), .STAGES(8)) u_identity_pipe (
    .clk (clk),
    .d   ({in_tag, in_codeword}),
    .q   ({out_tag, out_codeword})
  );

  // stage 1: determinant and two-error locator
  wire [7:0] syndrome1_squared;
  wire [7:0] syndrome2_squared;
  wire [7:0] product02;
  wire [7:0] product12;
  wire [7:0] product03;
  wire [7:0] product13;

  frx_gf_square #(.COUNT(1)) u_square1 (.in(in_syndrome1), .out(syndrome1_squared));
  frx_gf_square #(.COUNT(1)) u_square2 (.in(in_syndrome2), .out(syndrome2_squared));
  frx_gf_mul u_mul02 (.a(in_syndrome0), .b(in_syndrome2), .product(product02));
  frx_gf_mul u_mul12 (.a(in_syndrome1), .b(in_syndrome2), .product(product12));
  frx_gf_mul u_mul03 (.a(in_syndrome0), .b(in_syndrome3), .product(product03));
  frx_gf_mul u_mul13 (.a(in_syndrome1), .b(in_syndrome3), .product(product13));

  reg [7:0] det_s1;
  reg [7:0] pair_sigma1_s1;
  reg [7:0] pair_sigma2_s1;
  reg [7:0] syndrome0_s1;
  reg [7:0] syndrome1_s1;
  reg       no_error_s1;

  always @(posedge clk) begin
    det_s1 <= syndrome1_squared ^ product02;
    pair_sigma1_s1 <= product12 ^ product03;
    pair_sigma2_s1 <= product13 ^ syndrome2_squared;
    syndrome0_s1 <= in_syndrome0;
    syndrome1_s1 <= in_syndrome1;
    no_error_s1 <= ~|{in_syndrome0, in_syndrome1, in_syndrome2, in_syndrome3};
  end

  // stage 2: error count and locator select
  wire two_errors = |det_s1;
  wire one_error = ~two_errors & ~|pair_sigma2_s1 & |syndrome0_s1 & |syndrome1_s1;

  reg [7:0] sigma0_s2;
  reg [7:0] sigma1_s2;
  reg [7:0] sigma2_s2;
  reg [7:0] syndrome0_s2;
  reg [7:0] syndrome1_s2;
  reg [1:0] errors_s2;
  reg       uncorrectable_s2;

  // no error and uncorrectable both take sigma(x) = 1, which has no root
  always @(posedge clk) begin
    if (two_errors) begin
      sigma0_s2 <= det_s1;
      sigma1_s2 <= pair_sigma1_s1;
      sigma2_s2 <= pair_sigma2_s1;
      errors_s2 <= 2'd2;
    end else if (one_error) begin
      sigma0_s2 <= syndrome0_s1;
      sigma1_s2 <= syndrome1_s1;
      sigma2_s2 <= 8'd0;
      errors_s2 <= 2'd1;
    end else begin
      sigma0_s2 <= 8'd1;
      sigma1_s2 <= 8'd0;
      sigma2_s2 <= 8'd0;
      errors_s2 <= 2'd0;
    end
    uncorrectable_s2 <= ~two_errors & ~one_error & ~no_error_s1;
    syndrome0_s2 <= syndrome0_s1;
    syndrome1_s2 <= syndrome1_s1;
  end

  frx_pipe #(.WIDTH(27), .STAGES(6)) u_locator_pipe (
    .clk (clk),
    .d   ({uncorrectable_s2, errors_s2, sigma2_s2, sigma1_s2, sigma0_s2}),
    .q   ({out_uncorrectable, out_errors, out_sigma2, out_sigma1, out_sigma0})
  );

  // stage 3: evaluator and first inversion level
  wire [7:0] product_s0_sigma0;
  wire [7:0] product_s1_sigma0;
  wire [7:0] product_s0_sigma1;
  wire [7:0] sigma1_power2;
  wire [7:0] sigma1_power4;
  wire [7:0] sigma1_power8;
  wire [7:0] sigma1_power16;
  wire [7:0] sigma1_power32;
  wire [7:0] sigma1_power64;
  wire [7:0] sigma1_power128;
  wire [7:0] sigma1_power6;
  wire [7:0] sigma1_power24;
  wire [7:0] sigma1_power96;

  frx_gf_mul u_mul_omega0 (.a(syndrome0_s2), .b(sigma0_s2), .product(product_s0_sigma0));
  frx_gf_mul u_mul_omega1a (.a(syndrome1_s2), .b(sigma0_s2), .product(product_s1_sigma0));
  frx_gf_mul u_mul_omega1b (.a(syndrome0_s2), .b(sigma1_s2), .product(product_s0_sigma1));

  frx_gf_square #(.COUNT(1)) u_power2 (.in(sigma1_s2), .out(sigma1_power2));
  frx_gf_square #(.COUNT(2)) u_power4 (.in(sigma1_s2), .out(sigma1_power4));
  frx_gf_square #(.COUNT(3)) u_power8 (.in(sigma1_s2), .out(sigma1_power8));
  frx_gf_square #(.COUNT(4)) u_power16 (.in(sigma1_s2), .out(sigma1_power16));
  frx_gf_square #(.COUNT(5)) u_power32 (.in(sigma1_s2), .out(sigma1_power32));
  frx_gf_square #(.COUNT(6)) u_power64 (.in(sigma1_s2), .out(sigma1_power64));
  frx_gf_square #(.COUNT(7)) u_power128 (.in(sigma1_s2), .out(sigma1_power128));
  frx_gf_mul u_mul_power6 (.a(sigma1_power2), .b(sigma1_power4), .product(sigma1_power6));
  frx_gf_mul u_mul_power24 (.a(sigma1_power8), .b(sigma1_power16), .product(sigma1_power24));
  frx_gf_mul u_mul_power96 (.a(sigma1_power32), .b(sigma1_power64), .product(sigma1_power96));

  reg [7:0] omega0_s3;
  reg [7:0] omega1_s3;
  reg [7:0] power6_s3;
  reg [7:0] power24_s3;
  reg [7:0] power96_s3;
  reg [7:0] power128_s3;

  always @(posedge clk) begin
    omega0_s3 <= product_s0_sigma0;
    omega1_s3 <= product_s1_sigma0 ^ product_s0_sigma1;
    power6_s3 <= sigma1_power6;
    power24_s3 <= sigma1_power24;
    power96_s3 <= sigma1_power96;
    power128_s3 <= sigma1_power128;
  end

  // stage 4: second inversion level
  wire [7:0] sigma1_power30;
  wire [7:0] sigma1_power224;

  frx_gf_mul u_mul_power30 (.a(power6_s3), .b(power24_s3), .product(sigma1_power30));
  frx_gf_mul u_mul_power224 (.a(power96_s3), .b(power128_s3), .product(sigma1_power224));

  reg [7:0] omega0_s4;
  reg [7:0] omega1_s4;
  reg [7:0] power30_s4;
  reg [7:0] power224_s4;

  always @(posedge clk) begin
    omega0_s4 <= omega0_s3;
    omega1_s4 <= omega1_s3;
    power30_s4 <= sigma1_power30;
    power224_s4 <= sigma1_power224;
  end

  // stage 5: sigma1^254, the inverse of sigma1
  wire [7:0] sigma1_inverse;

  frx_gf_mul u_mul_inverse (.a(power30_s4), .b(power224_s4), .product(sigma1_inverse));

  reg [7:0] omega0_s5;
  reg [7:0] omega1_s5;
  reg [7:0] inverse_s5;

  always @(posedge clk) begin
    omega0_s5 <= omega0_s4;
    omega1_s5 <= omega1_s4;
    inverse_s5 <= sigma1_inverse;
  end

  // stage 6: A = omega0 / sigma1 and B = omega1 / sigma1
  wire [7:0] quotient_a;
  wire [7:0] quotient_b;

  frx_gf_mul u_mul_a (.a(omega0_s5), .b(inverse_s5), .product(quotient_a));
  frx_gf_mul u_mul_b (.a(omega1_s5), .b(inverse_s5), .product(quotient_b));

  reg [7:0] a_s6;
  reg [7:0] b_s6;

  always @(posedge clk) begin
    a_s6 <= quotient_a;
    b_s6 <= quotient_b;
  end

  // stages 7 and 8 only delay, to give the fixed latency of 8
  frx_pipe #(.WIDTH(16), .STAGES(2)) u_value_pipe (
    .clk (clk),
    .d   ({b_s6, a_s6}),
    .q   ({out_b, out_a})
  );

endmodule
