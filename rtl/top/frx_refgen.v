module frx_refgen (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ref_enable,
  input  wire [1:0]   pixel_op,

  input  wire         rb_pixel,
  input  wire [63:0]  rb_data,
  input  wire         rb_reaim,
  input  wire         rb_reaim_frame,
  input  wire         rb_reaim_line,
  input  wire [15:0]  rb_x,
  input  wire [15:0]  rb_y,
  input  wire         rb_fault,

  input  wire         tbl_req,
  input  wire         tbl_write,
  input  wire         tbl_column,
  input  wire [7:0]   tbl_index,
  input  wire [127:0] tbl_wdata,
  output reg          tbl_ack,
  output wire [127:0] tbl_rdata,

  output reg          cmp_in_valid,
  output reg  [63:0]  cmp_in_data,
  output reg  [63:0]  cmp_in_expected,
  output reg  [15:0]  cmp_in_x,
  output reg  [15:0]  cmp_in_y,
  output reg          cmp_in_reaim,
  output reg          cmp_in_reaim_frame,
  output reg          cmp_in_reaim_line,
  output reg          cmp_in_fault
);

  // next pixel position
  reg [15:0] next_x;
  reg [15:0] next_y;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_x <= 16'd0;
      next_y <= 16'd0;
    end else if (rb_reaim) begin
      next_x <= rb_x;
      next_y <= rb_y;
    end else if (rb_pixel) begin
      next_x <= next_x + 16'd2;
    end
  end

  // position stage
  reg        position_valid;
  reg        position_reaim;
  reg        position_frame;
  reg        position_line;
  reg [63:0] position_data;
  reg [15:0] position_x;
  reg [15:0] position_y;
  reg        position_fault;

  always @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_reaim <= 1'b0;
      position_frame <= 1'b0;
      position_line  <= 1'b0;
    end else begin
      position_valid <= rb_pixel;
      position_reaim <= rb_reaim;
      position_frame <= rb_reaim_frame;
      position_line  <= rb_reaim_line;
    end
  end

  wire position_clk;

  frx_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (rb_pixel | rb_reaim),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always @(posedge position_clk) begin
    position_data  <= rb_data;
    position_fault <= rb_fault;
    position_x     <= rb_reaim ? rb_x : next_x;
    position_y     <= rb_reaim ? rb_y : next_y;
  end

  // table address stage
  reg         address_valid;
  reg         address_reaim;
  reg         address_frame;
  reg         address_line;
  reg [63:0]  address_data;
  reg [15:0]  address_x;
  reg [15:0]  address_y;
  reg         address_fault;
  reg [7:0]   column_address;
  reg [7:0]   row_address;
  reg         column_ce;
  reg         row_ce;
  reg         table_we;
  reg [127:0] table_wdata;
  reg         request_column;
  reg         request_pending;
  reg         ack_column;

  // the register bus reaches the tables only while ref_enable is clear
  always @(posedge clk) begin
    if (!rst_n) begin
      address_valid   <= 1'b0;
      address_reaim   <= 1'b0;
      address_frame   <= 1'b0;
      address_line    <= 1'b0;
      column_ce       <= 1'b0;
      row_ce          <= 1'b0;
      table_we        <= 1'b0;
      request_pending <= 1'b0;
      tbl_ack         <= 1'b0;
    end else begin
      address_valid   <= position_valid & ref_enable;
      address_reaim   <= position_reaim;
      address_frame   <= position_frame;
      address_line    <= position_line;
      column_ce       <= ref_enable ? position_valid : (tbl_req & tbl_column);
      row_ce          <= ref_enable ? position_valid : (tbl_req & ~tbl_column);
      table_we        <= ~ref_enable & tbl_req & tbl_write;
      request_pending <= tbl_req;
      tbl_ack         <= request_pending;
    end
  end

  always @(posedge clk) begin
    column_address <= ref_enable ? position_x[9:2] : tbl_index;
    row_address    <= ref_enable ? position_y[9:2] : tbl_index;
    request_column <= tbl_column;
    ack_column     <= request_column;
  end

  wire address_clk;

  frx_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (position_valid | position_reaim),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always @(posedge address_clk) begin
    address_data  <= position_data;
    address_fault <= position_fault;
    address_x     <= position_x;
    address_y     <= position_y;
  end

  wire wdata_clk;

  frx_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (tbl_req & tbl_write),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always @(posedge wdata_clk) begin
    table_wdata <= tbl_wdata;
  end

  // pattern tables
  wire [127:0] column_entry;
  wire [127:0] row_entry;

  frx_pattern_table u_column_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (column_ce),
    .we      (table_we),
    .addr    (column_address),
    .wdata   (table_wdata),
    .rdata   (column_entry)
  );

  frx_pattern_table u_row_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (row_ce),
    .we      (table_we),
    .addr    (row_address),
    .wdata   (table_wdata),
    .rdata   (row_entry)
  );

  assign tbl_rdata = ack_column ? column_entry : row_entry;

  // table data stage
  reg        table_valid;
  reg        table_reaim;
  reg        table_frame;
  reg        table_line;
  reg [63:0] table_data;
  reg [15:0] table_x;
  reg [15:0] table_y;
  reg        table_fault;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_reaim <= 1'b0;
      table_frame <= 1'b0;
      table_line  <= 1'b0;
    end else begin
      table_valid <= address_valid;
      table_reaim <= address_reaim;
      table_frame <= address_frame;
      table_line  <= address_line;
    end
  end

  wire table_clk;

  frx_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (address_valid | address_reaim),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always @(posedge table_clk) begin
    table_data  <= address_data;
    table_fault <= address_fault;
    table_x     <= address_x;
    table_y     <= address_y;
  end

  // expected pixels
  wire [63:0] column_pair = table_x[1] ? column_entry[127:64] : column_entry[63:0];

  reg [31:0] row_pixel;

  always @(*) begin
    case (table_y[1:0])
      2'd0:    row_pixel = row_entry[31:0];
      2'd1:    row_pixel = row_entry[63:32];
      2'd2:    row_pixel = row_entry[95:64];
      default: row_pixel = row_entry[127:96];
    endcase
  end

  // pixel_op 3 is not defined and is taken as column XOR row
  wire        use_column = (pixel_op != 2'd2);
  wire        use_row    = (pixel_op != 2'd1);
  wire [63:0] expected   = (column_pair & {64{use_column}}) ^ ({row_pixel, row_pixel} & {64{use_row}});

  reg        expected_valid;
  reg        expected_reaim;
  reg        expected_frame;
  reg        expected_line;
  reg [63:0] expected_data;
  reg [63:0] expected_word;
  reg [15:0] expected_x;
  reg [15:0] expected_y;
  reg        expected_fault;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= 1'b0;
      expected_reaim <= 1'b0;
      expected_frame <= 1'b0;
      expected_line  <= 1'b0;
    end else begin
      expected_valid <= table_valid;
      expected_reaim <= table_reaim;
      expected_frame <= table_frame;
      expected_line  <= table_line;
    end
  end

  wire expected_clk;

  frx_clock_gate u_expected_gate (
    .clk     (clk),
    .enable  (table_valid | table_reaim),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (expected_clk)
  );

  always @(posedge expected_clk) begin
    expected_data  <= table_data;
    expected_word  <= expected;
    expected_fault <= table_fault;
    expected_x     <= table_x;
    expected_y     <= table_y;
  end

  // comparator input
  always @(posedge clk) begin
    if (!rst_n) begin
      cmp_in_valid       <= 1'b0;
      cmp_in_reaim       <= 1'b0;
      cmp_in_reaim_frame <= 1'b0;
      cmp_in_reaim_line  <= 1'b0;
    end else begin
      cmp_in_valid       <= expected_valid;
      cmp_in_reaim       <= expected_reaim;
      cmp_in_reaim_frame <= expected_frame;
      cmp_in_reaim_line  <= expected_line;
    end
  end

  wire input_clk;

  frx_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (expected_valid | expected_reaim),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always @(posedge input_clk) begin
    cmp_in_data     <= expected_data;
    cmp_in_expected <= expected_word;
    cmp_in_fault    <= expected_fault;
    cmp_in_x        <= expected_x;
    cmp_in_y        <= expected_y;
  end

endmodule
