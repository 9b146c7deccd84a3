module frx_block_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ds_valid,
  input  wire [15:0] ds_data,
  input  wire [1:0]  ds_block,
  input  wire [8:0]  ds_char,
  input  wire        ds_marker,
  input  wire        ds_locked,
  input  wire        align_read,
  input  wire        align_clear,
  output wire        dec_valid,
  output wire [15:0] dec_data,
  output wire [8:0]  dec_char,
  output wire [1:0]  dec_tag,
  output wire        dec_flush,
  output wire [1:0]  lookup_tag,
  output wire [8:0]  lookup_char,
  input  wire [15:0] lookup_mask,
  input  wire        lookup_fault,
  output wire [15:0] lane_data,
  output wire        lane_valid,
  output wire        lane_sb_start,
  output wire        lane_fault,
  output wire        lane_sb_seen,
  output wire        ev_overflow,
  output wire        force_unlock,
  output wire        buffer_writing
);

  wire        flush;
  wire        take;
  wire        word_ready;
  wire [8:0]  written_words;
  wire [63:0] pack_data;
  wire        fetch;
  wire [7:0]  fetch_word;
  wire [63:0] rdata0;
  wire [63:0] rdata1;

  frx_buffer_write u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ds_valid       (ds_valid),
    .ds_data        (ds_data),
    .ds_block       (ds_block),
    .ds_char        (ds_char),
    .ds_marker      (ds_marker),
    .ds_locked      (ds_locked),
    .align_clear    (align_clear),
    .take           (take),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_char       (dec_char),
    .dec_tag        (dec_tag),
    .dec_flush      (dec_flush),
    .flush          (flush),
    .word_ready     (word_ready),
    .written_words  (written_words),
    .pack_data      (pack_data),
    .lane_sb_seen   (lane_sb_seen),
    .ev_overflow    (ev_overflow),
    .force_unlock   (force_unlock),
    .buffer_writing (buffer_writing)
  );

  frx_buffer_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .align_read    (align_read),
    .written_words (written_words),
    .word_ready    (word_ready),
    .rdata0        (rdata0),
    .rdata1        (rdata1),
    .lookup_mask   (lookup_mask),
    .lookup_fault  (lookup_fault),
    .take          (take),
    .fetch         (fetch),
    .fetch_word    (fetch_word),
    .lookup_tag    (lookup_tag),
    .lookup_char   (lookup_char),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_sb_start (lane_sb_start),
    .lane_fault    (lane_fault)
  );

  // macro ports, the write wins a collision
  wire write0 = word_ready & ~written_words[0];
  wire write1 = word_ready & written_words[0];
  wire read0  = fetch & ~fetch_word[0];
  wire read1  = fetch & fetch_word[0];

  reg       ce0;
  reg       ce1;
  reg       we0;
  reg       we1;
  reg [6:0] addr0;
  reg [6:0] addr1;

  always @(posedge clk) begin
    if (!rst_n) begin
      ce0 <= 1'b0;
      ce1 <= 1'b0;
      we0 <= 1'b0;
      we1 <= 1'b0;
    end else begin
      ce0 <= write0 | read0;
      ce1 <= write1 | read1;
      we0 <= write0;
      we1 <= write1;
    end
  end

  always @(posedge clk) begin
    addr0 <= write0 ? written_words[7:1] : fetch_word[7:1];
    addr1 <= write1 ? written_words[7:1] : fetch_word[7:1];
  end

  frx_sram_128x64 u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce0),
    .we      (we0),
    .addr    (addr0),
    .wdata   (pack_data),
    .rdata   (rdata0)
  );

  frx_sram_128x64 u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce1),
    .we      (we1),
    .addr    (addr1),
    .wdata   (pack_data),
    .rdata   (rdata1)
  );

endmodule
