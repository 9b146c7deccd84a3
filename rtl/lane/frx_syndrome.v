module frx_syndrome #(
  parameter CODEWORD_CYCLES = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        dec_valid,
  input  wire [15:0] dec_data,
  input  wire [8:0]  dec_char,
  input  wire [1:0]  dec_tag,
  input  wire        dec_flush,
  output reg         feed_valid,
  output reg  [1:0]  feed_codeword,
  output reg  [1:0]  feed_tag,
  output wire [7:0]  feed_syndrome0,
  output wire [7:0]  feed_syndrome1,
  output wire [7:0]  feed_syndrome2,
  output wire [7:0]  feed_syndrome3
);

  localparam integer LAST_COUNT_NUMBER = CODEWORD_CYCLES - 1;
  localparam [5:0] LAST_COUNT = LAST_COUNT_NUMBER[5:0];

  // horner accumulation, codewords 0 and 1 on even characters, 2 and 3 on odd
  wire restart = (dec_char[8:1] == 8'd0);
  wire even_enable = dec_valid & ~dec_char[0];
  wire odd_enable = dec_valid & dec_char[0];
  wire even_clk;
  wire odd_clk;

  reg  [63:0]  even_accumulator;
  reg  [63:0]  odd_accumulator;
  wire [127:0] accumulator = {odd_accumulator, even_accumulator};
  wire [127:0] accumulator_next;

  genvar codeword;
  genvar power;

  generate
    for (codeword = 0; codeword < 4; codeword = codeword + 1) begin : g_codeword
      wire [7:0] symbol = (codeword % 2 == 1) ? dec_data[7:0] : dec_data[15:8];
      for (power = 0; power < 4; power = power + 1) begin : g_power
        wire [7:0] scaled;
        frx_gf_mul_const #(.POWER(power)) u_scale (
          .in  (accumulator[32*codeword+8*power +: 8]),
          .out (scaled)
        );
        assign accumulator_next[32*codeword+8*power +: 8] = (restart ? 8'd0 : scaled) ^ symbol;
      end
    end
  endgenerate

  frx_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (even_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  frx_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (odd_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  always @(posedge even_clk) begin
    even_accumulator <= accumulator_next[63:0];
  end

  always @(posedge odd_clk) begin
    odd_accumulator <= accumulator_next[127:64];
  end

  // block tracking
  reg block_open;
  reg handover;

  wire last_char = dec_valid & (dec_char == 9'd509);

  always @(posedge clk) begin
    if (!rst_n || dec_flush) begin
      block_open <= 1'b0;
      handover <= 1'b0;
    end else begin
      handover <= last_char & block_open;
      if (dec_valid && dec_char == 9'd0) begin
        block_open <= 1'b1;
      end else if (last_char) begin
        block_open <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (last_char && block_open) begin
      feed_tag <= dec_tag;
    end
  end

  // feed sequencer
  reg       busy;
  reg [5:0] countdown;

  wire shift = busy & (countdown == 6'd0) & (feed_codeword != 2'd3);

  always @(posedge clk) begin
    if (!rst_n || dec_flush) begin
      busy <= 1'b0;
      feed_valid <= 1'b0;
      feed_codeword <= 2'd0;
      countdown <= 6'd0;
    end else if (handover) begin
      busy <= 1'b1;
      feed_valid <= 1'b1;
      feed_codeword <= 2'd0;
      countdown <= LAST_COUNT;
    end else begin
      feed_valid <= shift;
      if (shift) begin
        feed_codeword <= feed_codeword + 2'd1;
        countdown <= LAST_COUNT;
      end else if (countdown != 6'd0) begin
        countdown <= countdown - 6'd1;
      end
      if (feed_codeword == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  // holding bank, slot 0 faces the solver
  wire bank_clk;
  reg  [127:0] bank;

  frx_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (handover | shift),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  // slot 3 is never read after a shift, so it loads from the accumulators without a select
  always @(posedge bank_clk) begin
    bank[95:0] <= handover ? accumulator[95:0] : bank[127:32];
    bank[127:96] <= accumulator[127:96];
  end

  assign feed_syndrome0 = bank[7:0];
  assign feed_syndrome1 = bank[15:8];
  assign feed_syndrome2 = bank[23:16];
  assign feed_syndrome3 = bank[31:24];

endmodule
