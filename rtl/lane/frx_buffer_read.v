module frx_buffer_read (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        align_read,
  input  wire [8:0]  written_words,
  input  wire        word_ready,
  input  wire [63:0] rdata0,
  input  wire [63:0] rdata1,
  input  wire [15:0] lookup_mask,
  input  wire        lookup_fault,
  output wire        take,
  output wire        fetch,
  output reg  [7:0]  fetch_word,
  output reg  [1:0]  lookup_tag,
  output reg  [8:0]  lookup_char,
  output reg  [15:0] lane_data,
  output reg         lane_valid,
  output reg         lane_sb_start,
  output reg         lane_fault
);

  // Word w of the stream always lands in entry w mod 2, which is also its macro, so
  // the queue needs neither a fill pointer nor a data mux on the way in.
  reg        fetch_wrap;
  reg [1:0]  reserved;
  reg [1:0]  entry_valid;
  reg [63:0] entry0;
  reg [63:0] entry1;
  reg        access_valid;
  reg        access_macro;
  reg        return_valid;
  reg        return_macro;

  reg [2:0]  read_position;
  reg [8:0]  read_char;
  reg [1:0]  read_block;

  wire head = read_position[2];

  // prefetch
  wire available = written_words != {fetch_wrap, fetch_word};
  wire collision = word_ready & (written_words[0] == fetch_word[0]);

  assign fetch = (reserved != 2'd2) & available & ~collision;

  assign take = align_read & entry_valid[head];

  wire pop = take & (read_position[1:0] == 2'd3);

  always @(posedge clk) begin
    if (flush) begin
      fetch_wrap <= 1'b0;
      fetch_word <= 8'd0;
    end else if (fetch) begin
      {fetch_wrap, fetch_word} <= {fetch_wrap, fetch_word} + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      reserved <= 2'd0;
    end else if (fetch & ~pop) begin
      reserved <= reserved + 2'd1;
    end else if (~fetch & pop) begin
      reserved <= reserved - 2'd1;
    end
  end

  // read return
  always @(posedge clk) begin
    access_macro <= fetch_word[0];
    return_macro <= access_macro;
  end

  always @(posedge clk) begin
    if (flush) begin
      access_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      access_valid <= fetch;
      return_valid <= access_valid;
    end
  end

  // queue entries
  wire load0 = return_valid & ~return_macro;
  wire load1 = return_valid & return_macro;
  wire entry0_clk;
  wire entry1_clk;

  frx_clock_gate u_entry0_gate (
    .clk     (clk),
    .enable  (load0),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  frx_clock_gate u_entry1_gate (
    .clk     (clk),
    .enable  (load1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= rdata0;
  end

  always @(posedge entry1_clk) begin
    entry1 <= rdata1;
  end

  always @(posedge clk) begin
    if (flush) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid[0] <= (entry_valid[0] & ~(pop & ~head)) | load0;
      entry_valid[1] <= (entry_valid[1] & ~(pop & head)) | load1;
    end
  end

  // block position of the next character
  wire last_char = read_char == 9'd501;

  always @(posedge clk) begin
    if (flush) begin
      read_position <= 3'd0;
      read_char <= 9'd0;
      read_block <= 2'd0;
    end else if (take) begin
      read_position <= read_position + 3'd1;
      if (last_char) begin
        read_char <= 9'd0;
        read_block <= read_block + 2'd1;
      end else begin
        read_char <= read_char + 9'd1;
      end
    end
  end

  // select
  wire [63:0] head_word = head ? entry1 : entry0;

  reg [15:0] select_data;
  reg        select_valid;
  reg        select_sb_start;

  always @(posedge clk) begin
    select_data <= head_word[16*read_position[1:0] +: 16];
    lookup_tag <= read_block;
    lookup_char <= read_char;
    select_sb_start <= (read_block == 2'd0) & (read_char == 9'd0);
  end

  always @(posedge clk) begin
    if (flush) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= take;
    end
  end

  // correct and output register
  always @(posedge clk) begin
    lane_data <= select_data ^ lookup_mask;
  end

  always @(posedge clk) begin
    if (flush) begin
      lane_valid <= 1'b0;
      lane_sb_start <= 1'b0;
      lane_fault <= 1'b0;
    end else begin
      lane_valid <= select_valid;
      lane_sb_start <= select_valid & select_sb_start;
      lane_fault <= select_valid & lookup_fault;
    end
  end

endmodule
