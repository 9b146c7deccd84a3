module frx_decoder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        dec_valid,
  input  wire [15:0] dec_data,
  input  wire [8:0]  dec_char,
  input  wire [1:0]  dec_tag,
  input  wire        dec_flush,
  input  wire [1:0]  lookup_tag,
  input  wire [8:0]  lookup_char,
  output wire [15:0] lookup_mask,
  output wire        lookup_fault,
  output reg         block_done,
  output reg         ev_corrected,
  output reg         ev_uncorrectable,
  output reg  [1:0]  corrected_symbols
);

  // must equal the default of CHIEN_WIDTH in frx_chien, which is never overridden
  localparam CHIEN_WIDTH = 16;
  localparam CODEWORD_CYCLES = (255 + CHIEN_WIDTH - 1) / CHIEN_WIDTH;

  // syndromes
  wire       feed_valid;
  wire [1:0] feed_codeword;
  wire [1:0] feed_tag;
  wire [7:0] feed_syndrome0;
  wire [7:0] feed_syndrome1;
  wire [7:0] feed_syndrome2;
  wire [7:0] feed_syndrome3;

  frx_syndrome #(.CODEWORD_CYCLES(CODEWORD_CYCLES)) u_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_char       (dec_char),
    .dec_tag        (dec_tag),
    .dec_flush      (dec_flush),
    .feed_valid     (feed_valid),
    .feed_codeword  (feed_codeword),
    .feed_tag       (feed_tag),
    .feed_syndrome0 (feed_syndrome0),
    .feed_syndrome1 (feed_syndrome1),
    .feed_syndrome2 (feed_syndrome2),
    .feed_syndrome3 (feed_syndrome3)
  );

  // locator and evaluator
  wire       solved_valid;
  wire [1:0] solved_codeword;
  wire [1:0] solved_tag;
  wire [7:0] solved_sigma0;
  wire [7:0] solved_sigma1;
  wire [7:0] solved_sigma2;
  wire [7:0] solved_a;
  wire [7:0] solved_b;
  wire [1:0] solved_errors;
  wire       solved_uncorrectable;

  frx_solver u_solver (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (dec_flush),
    .in_valid          (feed_valid),
    .in_codeword       (feed_codeword),
    .in_tag            (feed_tag),
    .in_syndrome0      (feed_syndrome0),
    .in_syndrome1      (feed_syndrome1),
    .in_syndrome2      (feed_syndrome2),
    .in_syndrome3      (feed_syndrome3),
    .out_valid         (solved_valid),
    .out_codeword      (solved_codeword),
    .out_tag           (solved_tag),
    .out_sigma0        (solved_sigma0),
    .out_sigma1        (solved_sigma1),
    .out_sigma2        (solved_sigma2),
    .out_a             (solved_a),
    .out_b             (solved_b),
    .out_errors        (solved_errors),
    .out_uncorrectable (solved_uncorrectable)
  );

  // chien search
  wire       result_valid;
  wire [1:0] result_codeword;
  wire [1:0] result_tag;
  wire [7:0] result_symbol0;
  wire [7:0] result_value0;
  wire       result_found0;
  wire [7:0] result_symbol1;
  wire [7:0] result_value1;
  wire       result_found1;
  wire       result_uncorrectable;

  frx_chien u_chien (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .flush                (dec_flush),
    .in_valid             (solved_valid),
    .in_codeword          (solved_codeword),
    .in_tag               (solved_tag),
    .in_sigma0            (solved_sigma0),
    .in_sigma1            (solved_sigma1),
    .in_sigma2            (solved_sigma2),
    .in_a                 (solved_a),
    .in_b                 (solved_b),
    .in_errors            (solved_errors),
    .in_uncorrectable     (solved_uncorrectable),
    .result_valid         (result_valid),
    .result_codeword      (result_codeword),
    .result_tag           (result_tag),
    .result_symbol0       (result_symbol0),
    .result_value0        (result_value0),
    .result_found0        (result_found0),
    .result_symbol1       (result_symbol1),
    .result_value1        (result_value1),
    .result_found1        (result_found1),
    .result_uncorrectable (result_uncorrectable)
  );

  // corrections
  frx_correction_table u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .flush               (dec_flush),
    .write_valid         (result_valid),
    .write_tag           (result_tag),
    .write_codeword      (result_codeword),
    .write_symbol0       (result_symbol0),
    .write_value0        (result_value0),
    .write_found0        (result_found0),
    .write_symbol1       (result_symbol1),
    .write_value1        (result_value1),
    .write_found1        (result_found1),
    .write_uncorrectable (result_uncorrectable),
    .lookup_tag          (lookup_tag),
    .lookup_char         (lookup_char),
    .lookup_mask         (lookup_mask),
    .lookup_fault        (lookup_fault)
  );

  // events and block completion, in the cycle the entry becomes readable
  always @(posedge clk) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      corrected_symbols <= 2'd0;
    end else begin
      block_done <= result_valid & (result_codeword == 2'd3);
      ev_corrected <= result_valid & result_found0;
      ev_uncorrectable <= result_valid & result_uncorrectable;
      corrected_symbols <= result_valid ? {result_found1, result_found0 & ~result_found1} : 2'd0;
    end
  end

endmodule
