module frx_buffer_write (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ds_valid,
  input  wire [15:0] ds_data,
  input  wire [1:0]  ds_block,
  input  wire [8:0]  ds_char,
  input  wire        ds_marker,
  input  wire        ds_locked,
  input  wire        align_clear,
  input  wire        take,
  output wire        dec_valid,
  output wire [15:0] dec_data,
  output wire [8:0]  dec_char,
  output wire [1:0]  dec_tag,
  output wire        dec_flush,
  output wire        flush,
  output wire        word_ready,
  output reg  [8:0]  written_words,
  output reg  [63:0] pack_data,
  output reg         lane_sb_seen,
  output reg         ev_overflow,
  output wire        force_unlock,
  output wire        buffer_writing
);

  reg        writing;
  reg [1:0]  pack_offset;
  reg [10:0] stored;

  // start and stop
  wire payload   = ds_char < 9'd502;
  wire full      = stored[10];
  wire keep      = writing & ~align_clear & ds_locked;
  wire candidate = keep & ds_valid & payload;

  // take arrives late from the read side, so it is kept to the last gate of each term
  wire overflow     = candidate & full & ~take;
  wire write_char   = candidate & (~full | take);
  wire stop         = (writing & ~keep) | overflow;
  wire write_active = keep & ~overflow;

  // No restart can follow an overflow before ds_locked falls, because eight parity
  // characters always separate the last payload character from the next marker.
  wire start = ~writing & ds_marker & ds_locked & ~align_clear;

  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= write_active | start;
    end
  end

  assign flush = ~rst_n | stop;
  assign buffer_writing = writing;

  // decoder feed
  assign dec_valid = write_active & ds_valid;
  assign dec_data  = ds_data;
  assign dec_char  = ds_char;
  assign dec_tag   = ds_block;
  assign dec_flush = start | stop;

  // write packing
  wire pack_clk;

  frx_clock_gate u_pack_gate (
    .clk     (clk),
    .enable  (write_char),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  always @(posedge pack_clk) begin
    pack_data <= {ds_data, pack_data[63:16]};
  end

  assign word_ready = write_char & (pack_offset == 2'd3);

  always @(posedge clk) begin
    if (flush) begin
      pack_offset <= 2'd0;
      written_words <= 9'd0;
    end else if (write_char) begin
      pack_offset <= pack_offset + 2'd1;
      if (word_ready) begin
        written_words <= written_words + 9'd1;
      end
    end
  end

  // occupancy
  wire stored_up   = candidate & ~full & ~take;
  wire stored_down = take & ~candidate;

  always @(posedge clk) begin
    if (flush) begin
      stored <= 11'd0;
    end else if (stored_up) begin
      stored <= stored + 11'd1;
    end else if (stored_down) begin
      stored <= stored - 11'd1;
    end
  end

  // pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_sb_seen <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      lane_sb_seen <= ds_marker & (start | write_active);
      ev_overflow <= overflow;
    end
  end

  assign force_unlock = ev_overflow;

endmodule
