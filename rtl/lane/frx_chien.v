module frx_chien #(
  parameter CHIEN_WIDTH = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       flush,
  input  wire       in_valid,
  input  wire [1:0] in_codeword,
  input  wire [1:0] in_tag,
  input  wire [7:0] in_sigma0,
  input  wire [7:0] in_sigma1,
  input  wire [7:0] in_sigma2,
  input  wire [7:0] in_a,
  input  wire [7:0] in_b,
  input  wire [1:0] in_errors,
  input  wire       in_uncorrectable,
  output wire       result_valid,
  output wire [1:0] result_codeword,
  output wire [1:0] result_tag,
  output wire [7:0] result_symbol0,
  output wire [7:0] result_value0,
  output wire       result_found0,
  output wire [7:0] result_symbol1,
  output wire [7:0] result_value1,
  output wire       result_found1,
  output wire       result_uncorrectable
);

  localparam WIDTH = CHIEN_WIDTH;
  localparam integer CODEWORD_CYCLES = (255 + WIDTH - 1) / WIDTH;
  localparam integer LAST_GROUP_NUMBER = CODEWORD_CYCLES - 1;
  localparam [5:0] LAST_GROUP = LAST_GROUP_NUMBER[5:0];
  localparam [7:0] GROUP_STEP = WIDTH;

  // group sequencing, group 0 is evaluated straight from the solver output
  reg       running;
  reg [5:0] group;

  wire       active = in_valid | running;
  wire [5:0] eval_group = in_valid ? 6'd0 : group;
  wire       eval_last = (eval_group == LAST_GROUP);

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      running <= 1'b0;
      group <= 6'd0;
    end else if (in_valid) begin
      running <= (LAST_GROUP != 6'd0);
      group <= 6'd1;
    end else if (running) begin
      running <= ~eval_last;
      group <= group + 6'd1;
    end
  end

  // codeword constants
  wire constant_clk;

  reg [7:0] sigma0;
  reg [7:0] offset;
  reg [1:0] errors;
  reg       uncorrectable;
  reg [1:0] codeword;
  reg [1:0] tag;

  frx_clock_gate u_constant_gate (
    .clk     (clk),
    .enable  (in_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (constant_clk)
  );

  always @(posedge constant_clk) begin
    sigma0 <= in_sigma0;
    offset <= in_b;
    errors <= in_errors;
    uncorrectable <= in_uncorrectable;
    codeword <= in_codeword;
    tag <= in_tag;
  end

  // stepped terms sigma1 alpha^(gW), sigma2 alpha^(2gW) and A alpha^(-gW) of group g
  wire state_clk;

  reg [7:0] locator1;
  reg [7:0] locator2;
  reg [7:0] value_term;

  wire [7:0] eval_sigma0 = in_valid ? in_sigma0 : sigma0;
  wire [7:0] eval_offset = in_valid ? in_b : offset;
  wire [7:0] eval_locator1 = in_valid ? in_sigma1 : locator1;
  wire [7:0] eval_locator2 = in_valid ? in_sigma2 : locator2;
  wire [7:0] eval_value_term = in_valid ? in_a : value_term;
  wire [7:0] locator1_next;
  wire [7:0] locator2_next;
  wire [7:0] value_term_next;

  frx_gf_mul_const #(.POWER(WIDTH)) u_step1 (.in(eval_locator1), .out(locator1_next));
  frx_gf_mul_const #(.POWER(2 * WIDTH)) u_step2 (.in(eval_locator2), .out(locator2_next));
  frx_gf_mul_const #(.POWER(255 - WIDTH)) u_step_value (.in(eval_value_term), .out(value_term_next));

  frx_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (active),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always @(posedge state_clk) begin
    locator1 <= locator1_next;
    locator2 <= locator2_next;
    value_term <= value_term_next;
  end

  // evaluation of symbols j = gW + i, root when sigma(alpha^(j+1)) = 0
  wire [WIDTH-1:0]   eval_roots;
  wire [8*WIDTH-1:0] eval_values;

  genvar i;

  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_position
      localparam IN_LAST = (LAST_GROUP_NUMBER * WIDTH + i <= 254);
      wire [7:0] term1;
      wire [7:0] term2;
      wire [7:0] term_value;

      frx_gf_mul_const #(.POWER(i + 1)) u_term1 (.in(eval_locator1), .out(term1));
      frx_gf_mul_const #(.POWER(2 * i + 2)) u_term2 (.in(eval_locator2), .out(term2));
      frx_gf_mul_const #(.POWER(254 - i)) u_term_value (.in(eval_value_term), .out(term_value));

      assign eval_roots[i] = ~|(eval_sigma0 ^ term1 ^ term2) & (IN_LAST | ~eval_last);
      assign eval_values[8*i +: 8] = term_value ^ eval_offset;
    end
  endgenerate

  // evaluation register
  wire evaluation_clk;

  reg               select_valid;
  reg               select_first;
  reg               select_last;
  reg [7:0]         select_base;
  reg [WIDTH-1:0]   select_roots;
  reg [8*WIDTH-1:0] select_values;

  frx_clock_gate u_evaluation_gate (
    .clk     (clk),
    .enable  (active),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (evaluation_clk)
  );

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= active;
    end
  end

  always @(posedge evaluation_clk) begin
    select_first <= in_valid;
    select_last <= eval_last;
    select_base <= {2'b00, eval_group} * GROUP_STEP;
    select_roots <= eval_roots;
    select_values <= eval_values;
  end

  // lowest and highest root of the group, the locator has at most two
  reg             seen;
  reg [WIDTH-1:0] seen_below;
  reg [WIDTH-1:0] seen_above;
  reg [WIDTH-1:0] first_onehot;
  reg [WIDTH-1:0] second_onehot;
  reg [7:0]       first_index;
  reg [7:0]       second_index;
  reg [7:0]       first_value;
  reg [7:0]       second_value;

  integer k;

  always @* begin
    seen = 1'b0;
    for (k = 0; k < WIDTH; k = k + 1) begin
      seen_below[k] = seen;
      seen = seen | select_roots[k];
    end
    seen = 1'b0;
    for (k = WIDTH - 1; k >= 0; k = k - 1) begin
      seen_above[k] = seen;
      seen = seen | select_roots[k];
    end
    first_onehot = select_roots & ~seen_below;
    second_onehot = select_roots & ~seen_above & seen_below;

    first_index = 8'd0;
    second_index = 8'd0;
    first_value = 8'd0;
    second_value = 8'd0;
    for (k = 0; k < WIDTH; k = k + 1) begin
      first_index = first_index | ({8{first_onehot[k]}} & k[7:0]);
      second_index = second_index | ({8{second_onehot[k]}} & k[7:0]);
      first_value = first_value | ({8{first_onehot[k]}} & select_values[8*k +: 8]);
      second_value = second_value | ({8{second_onehot[k]}} & select_values[8*k +: 8]);
    end
  end

  wire       found_first = |select_roots;
  wire       found_second = |second_onehot;
  wire [7:0] first_symbol = select_base + first_index;
  wire [7:0] second_symbol = select_base + second_index;

  // merge with the roots of earlier groups
  wire accumulator_clk;

  reg [1:0] root_count;
  reg [7:0] symbol0;
  reg [7:0] value0;
  reg [7:0] symbol1;
  reg [7:0] value1;

  wire [1:0] earlier = select_first ? 2'd0 : root_count;
  wire [2:0] total = {1'b0, earlier} + {2'b00, found_first} + {2'b00, found_second};
  wire [7:0] merged_symbol0 = (earlier == 2'd0) ? first_symbol : symbol0;
  wire [7:0] merged_value0 = (earlier == 2'd0) ? first_value : value0;
  wire [7:0] merged_symbol1 = (earlier == 2'd0) ? second_symbol : (earlier == 2'd1) ? first_symbol : symbol1;
  wire [7:0] merged_value1 = (earlier == 2'd0) ? second_value : (earlier == 2'd1) ? first_value : value1;

  frx_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (select_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always @(posedge accumulator_clk) begin
    root_count <= total[1:0];
    symbol0 <= merged_symbol0;
    value0 <= merged_value0;
    symbol1 <= merged_symbol1;
    value1 <= merged_value1;
  end

  // result of the codeword after its last group
  wire failed = uncorrectable | (total != {1'b0, errors});

  assign result_valid = select_valid & select_last & ~flush;
  assign result_codeword = codeword;
  assign result_tag = tag;
  assign result_symbol0 = merged_symbol0;
  assign result_value0 = merged_value0;
  assign result_found0 = ~failed & (total != 3'd0);
  assign result_symbol1 = merged_symbol1;
  assign result_value1 = merged_value1;
  assign result_found1 = ~failed & total[1];
  assign result_uncorrectable = failed;

endmodule
