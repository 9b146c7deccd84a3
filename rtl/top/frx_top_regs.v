module frx_top_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        top_write,
  input  wire [3:0]  top_addr,
  input  wire [31:0] top_wdata,
  output reg  [31:0] top_rdata,

  output reg         align_enable,
  output reg         ref_enable,
  output reg  [1:0]  capture_source,
  output reg  [1:0]  pixel_op,
  output reg         frame_map_clear,
  output reg  [31:0] compare_mask,
  output reg  [1:0]  tile_w,
  output reg  [2:0]  tile_h,
  output reg  [7:0]  map_pitch,
  output reg  [31:0] trig_select,

  input  wire        aligned,
  input  wire [3:0]  lanes_locked,
  input  wire        map_clearing,
  input  wire        map_overrun,

  input  wire [1:0]  inc_mismatch_pixels,
  input  wire        inc_compared,
  input  wire        inc_fault_word,
  input  wire        inc_aligned,
  input  wire        inc_lockstep,
  input  wire        inc_capture_drop,
  input  wire        inc_packet,
  input  wire        inc_format_error,
  input  wire        inc_frame
);

  localparam [3:0] CTRL            = 4'h0;
  localparam [3:0] COMMAND         = 4'h1;
  localparam [3:0] STATUS          = 4'h2;
  localparam [3:0] COMPARE_MASK    = 4'h3;
  localparam [3:0] TILE            = 4'h4;
  localparam [3:0] TRIG_SELECT     = 4'h5;
  localparam [3:0] MISMATCH_PIXELS = 4'h6;
  localparam [3:0] COMPARED_WORDS  = 4'h7;
  localparam [3:0] FAULT_WORDS     = 4'h8;
  localparam [3:0] ALIGN_COUNT     = 4'h9;
  localparam [3:0] LOCKSTEP_ERRORS = 4'ha;
  localparam [3:0] CAPTURE_DROPS   = 4'hb;
  localparam [3:0] PACKETS         = 4'hc;
  localparam [3:0] FORMAT_ERRORS   = 4'hd;
  localparam [3:0] FRAMES          = 4'he;

  // configuration
  wire config_clk;

  frx_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (top_write),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      align_enable <= 1'b0;
      ref_enable <= 1'b0;
      capture_source <= 2'd0;
      pixel_op <= 2'd0;
      compare_mask <= 32'h3fffffff;
      tile_w <= 2'd0;
      tile_h <= 3'd0;
      map_pitch <= 8'h0f;
      trig_select <= 32'd0;
    end else begin
      if (top_addr == CTRL) begin
        align_enable <= top_wdata[0];
        ref_enable <= top_wdata[1];
        capture_source <= top_wdata[3:2];
        pixel_op <= top_wdata[5:4];
      end
      if (top_addr == COMPARE_MASK) begin
        compare_mask <= top_wdata;
      end
      if (top_addr == TILE) begin
        tile_w <= top_wdata[1:0];
        tile_h <= top_wdata[4:2];
        map_pitch <= top_wdata[15:8];
      end
      if (top_addr == TRIG_SELECT) begin
        trig_select <= top_wdata;
      end
    end
  end

  // commands
  reg clear_counters;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_map_clear <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      frame_map_clear <= top_write & (top_addr == COMMAND) & top_wdata[0];
      clear_counters <= top_write & (top_addr == COMMAND) & top_wdata[1];
    end
  end

  // sticky overrun, cleared with the counters
  reg overrun_seen;

  always @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      overrun_seen <= 1'b0;
    end else if (map_overrun) begin
      overrun_seen <= 1'b1;
    end
  end

  // counters
  wire [31:0] mismatch_pixels;
  wire [31:0] compared_words;
  wire [31:0] fault_words;
  wire [31:0] align_count;
  wire [31:0] lockstep_errors;
  wire [31:0] capture_drops;
  wire [31:0] packets;
  wire [31:0] format_errors;
  wire [31:0] frames;

  frx_event_counter u_mismatch_pixels (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment (inc_mismatch_pixels),
    .count     (mismatch_pixels)
  );

  frx_event_counter u_compared_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_compared}),
    .count     (compared_words)
  );

  frx_event_counter u_fault_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_fault_word}),
    .count     (fault_words)
  );

  frx_event_counter u_align_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_aligned}),
    .count     (align_count)
  );

  frx_event_counter u_lockstep_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_lockstep}),
    .count     (lockstep_errors)
  );

  frx_event_counter u_capture_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_capture_drop}),
    .count     (capture_drops)
  );

  frx_event_counter u_packets (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_packet}),
    .count     (packets)
  );

  frx_event_counter u_format_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_format_error}),
    .count     (format_errors)
  );

  frx_event_counter u_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear_counters),
    .increment ({1'b0, inc_frame}),
    .count     (frames)
  );

  // read data
  always @(*) begin
    case (top_addr)
      CTRL:            top_rdata = {26'd0, pixel_op, capture_source, ref_enable, align_enable};
      STATUS:          top_rdata = {25'd0, overrun_seen, map_clearing, lanes_locked, aligned};
      COMPARE_MASK:    top_rdata = compare_mask;
      TILE:            top_rdata = {16'd0, map_pitch, 3'd0, tile_h, tile_w};
      TRIG_SELECT:     top_rdata = trig_select;
      MISMATCH_PIXELS: top_rdata = mismatch_pixels;
      COMPARED_WORDS:  top_rdata = compared_words;
      FAULT_WORDS:     top_rdata = fault_words;
      ALIGN_COUNT:     top_rdata = align_count;
      LOCKSTEP_ERRORS: top_rdata = lockstep_errors;
      CAPTURE_DROPS:   top_rdata = capture_drops;
      PACKETS:         top_rdata = packets;
      FORMAT_ERRORS:   top_rdata = format_errors;
      FRAMES:          top_rdata = frames;
      default:         top_rdata = 32'd0;
    endcase
  end

endmodule
