module frx_rebuild (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        al_valid,
  input  wire [63:0] al_data,
  input  wire        al_sb_start,
  input  wire        al_fault,

  output reg         rb_pixel,
  output reg         rb_blank,
  output wire [63:0] rb_data,
  output reg         rb_reaim,
  output reg         rb_reaim_frame,
  output reg         rb_reaim_line,
  output reg  [15:0] rb_x,
  output reg  [15:0] rb_y,
  output reg         rb_fault,

  output reg         pkt_valid,
  output wire [63:0] pkt_data,
  output reg         pkt_header,

  output reg         ev_format_error,
  output reg         ev_packet,
  output reg         ev_frame
);

  localparam TYPE_FILL  = 4'd0;
  localparam TYPE_VIDEO = 4'd1;
  localparam TYPE_LINE  = 4'd2;
  localparam TYPE_FRAME = 4'd3;
  localparam TYPE_BLANK = 4'd4;
  localparam TYPE_DATA  = 4'd5;

  reg        discarding;
  reg [11:0] remaining;
  reg [3:0]  packet_type;
  reg [15:0] line;
  reg [63:0] word;

  wire [3:0]  header_type   = al_data[63:60];
  wire [11:0] header_length = al_data[59:48];

  // header decode
  wire packet_open   = ~discarding & (remaining != 12'd0);
  wire expect_header = ~discarding & (remaining == 12'd0);
  wire header_word   = al_valid & (al_sb_start | expect_header);
  wire payload_word  = al_valid & ~al_sb_start & packet_open;
  wire known_type    = (header_type <= TYPE_DATA);
  wire bad_header    = header_word & (al_fault | ~known_type);
  wire good_header   = header_word & ~bad_header;
  wire open_at_start = al_valid & al_sb_start & packet_open;

  wire video_header = good_header & (header_type == TYPE_VIDEO);
  wire line_header  = good_header & (header_type == TYPE_LINE);
  wire frame_header = good_header & (header_type == TYPE_FRAME);
  wire data_header  = good_header & (header_type == TYPE_DATA);

  // parser state
  always @(posedge clk) begin
    if (!rst_n) begin
      discarding  <= 1'b1;
      remaining   <= 12'd0;
      packet_type <= TYPE_FILL;
      line        <= 16'd0;
    end else begin
      if (bad_header) begin
        discarding <= 1'b1;
        remaining  <= 12'd0;
      end else if (good_header) begin
        discarding  <= 1'b0;
        remaining   <= header_length;
        packet_type <= header_type;
      end else if (payload_word) begin
        remaining <= remaining - 12'd1;
      end

      if (frame_header) begin
        line <= 16'd0;
      end else if (line_header) begin
        line <= al_data[31:16];
      end
    end
  end

  // output flags
  always @(posedge clk) begin
    if (!rst_n) begin
      rb_pixel        <= 1'b0;
      rb_blank        <= 1'b0;
      rb_reaim        <= 1'b0;
      rb_reaim_frame  <= 1'b0;
      rb_reaim_line   <= 1'b0;
      pkt_valid       <= 1'b0;
      pkt_header      <= 1'b0;
      ev_format_error <= 1'b0;
      ev_packet       <= 1'b0;
      ev_frame        <= 1'b0;
    end else begin
      rb_pixel        <= payload_word & (packet_type == TYPE_VIDEO);
      rb_blank        <= payload_word & (packet_type == TYPE_BLANK);
      rb_reaim        <= video_header | line_header | frame_header;
      rb_reaim_frame  <= frame_header;
      rb_reaim_line   <= line_header;
      pkt_valid       <= data_header | (payload_word & (packet_type == TYPE_DATA));
      pkt_header      <= data_header;
      ev_format_error <= bad_header | open_at_start;
      ev_packet       <= data_header;
      ev_frame        <= frame_header;
    end
  end

  // word and re-aim target
  wire word_clk;

  frx_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (al_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  // pixel words start at an even column, so bit 0 of the VIDEO column is dropped
  always @(posedge word_clk) begin
    word     <= al_data;
    rb_fault <= al_fault;
    rb_x     <= (header_type == TYPE_VIDEO) ? {al_data[47:33], 1'b0} : 16'd0;
    if (header_type == TYPE_FRAME) begin
      rb_y <= 16'd0;
    end else if (header_type == TYPE_LINE) begin
      rb_y <= al_data[31:16];
    end else begin
      rb_y <= line;
    end
  end

  assign rb_data  = word;
  assign pkt_data = word;

endmodule
