module frx_lane (
  input  wire        clk_char,
  input  wire        rst_n,
  input  wire [17:0] phy_char,
  input  wire        phy_valid,
  output wire [15:0] lane_data,
  output wire        lane_valid,
  output wire        lane_sb_start,
  output wire        lane_fault,
  output reg         lane_sb_seen,
  output reg         lane_locked,
  output reg         lane_block_done,
  output reg  [7:0]  lane_event,
  input  wire        align_read,
  input  wire        align_clear,
  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [10:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ready,
  output reg  [31:0] reg_rdata,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // scan is stitched in the layout
  assign scan_out = 4'd0;
  wire scan_unused = ^scan_in;

  // input registers
  reg        lane_rst_n;
  reg        read_in;
  reg        clear_in;
  reg        valid_in;
  reg        write_in;
  reg [10:0] addr_in;
  reg [31:0] wdata_in;

  always @(posedge clk_char) begin
    lane_rst_n <= rst_n;
  end

  always @(posedge clk_char) begin
    if (!lane_rst_n) begin
      read_in <= 1'b0;
      clear_in <= 1'b0;
      valid_in <= 1'b0;
    end else begin
      read_in <= align_read;
      clear_in <= align_clear;
      valid_in <= reg_valid;
    end
  end

  always @(posedge clk_char) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // input and lock
  wire        force_unlock;
  wire        in_valid;
  wire [15:0] in_data;
  wire        in_marker;
  wire        in_sr;
  wire [1:0]  in_block;
  wire [8:0]  in_char;
  wire        in_locked;
  wire        ev_invalid;
  wire        ev_marker_miss;
  wire        ev_marker_extra;
  wire        ev_hole;
  wire        ev_lock_lost;

  frx_lane_input u_input (
    .clk             (clk_char),
    .rst_n           (lane_rst_n),
    .phy_char        (phy_char),
    .phy_valid       (phy_valid),
    .force_unlock    (force_unlock),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_marker       (in_marker),
    .in_sr           (in_sr),
    .in_block        (in_block),
    .in_char         (in_char),
    .in_locked       (in_locked),
    .ev_invalid      (ev_invalid),
    .ev_marker_miss  (ev_marker_miss),
    .ev_marker_extra (ev_marker_extra),
    .ev_hole         (ev_hole),
    .ev_lock_lost    (ev_lock_lost)
  );

  // descrambler
  wire        ds_valid;
  wire [15:0] ds_data;
  wire [1:0]  ds_block;
  wire [8:0]  ds_char;
  wire        ds_marker;
  wire        ds_locked;

  frx_descrambler u_descrambler (
    .clk       (clk_char),
    .rst_n     (lane_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_marker (in_marker),
    .in_sr     (in_sr),
    .in_block  (in_block),
    .in_char   (in_char),
    .in_locked (in_locked),
    .ds_valid  (ds_valid),
    .ds_data   (ds_data),
    .ds_block  (ds_block),
    .ds_char   (ds_char),
    .ds_marker (ds_marker),
    .ds_locked (ds_locked)
  );

  // block buffer
  wire        dec_valid;
  wire [15:0] dec_data;
  wire [8:0]  dec_char;
  wire [1:0]  dec_tag;
  wire        dec_flush;
  wire [1:0]  lookup_tag;
  wire [8:0]  lookup_char;
  wire [15:0] lookup_mask;
  wire        lookup_fault;
  wire        sb_seen;
  wire        ev_overflow;
  wire        buffer_writing;

  frx_block_buffer u_buffer (
    .clk            (clk_char),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .ds_valid       (ds_valid),
    .ds_data        (ds_data),
    .ds_block       (ds_block),
    .ds_char        (ds_char),
    .ds_marker      (ds_marker),
    .ds_locked      (ds_locked),
    .align_read     (read_in),
    .align_clear    (clear_in),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_char       (dec_char),
    .dec_tag        (dec_tag),
    .dec_flush      (dec_flush),
    .lookup_tag     (lookup_tag),
    .lookup_char    (lookup_char),
    .lookup_mask    (lookup_mask),
    .lookup_fault   (lookup_fault),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_sb_start  (lane_sb_start),
    .lane_fault     (lane_fault),
    .lane_sb_seen   (sb_seen),
    .ev_overflow    (ev_overflow),
    .force_unlock   (force_unlock),
    .buffer_writing (buffer_writing)
  );

  // decoder
  wire       block_done;
  wire       ev_corrected;
  wire       ev_uncorrectable;
  wire [1:0] corrected_symbols;

  frx_decoder u_decoder (
    .clk               (clk_char),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_char          (dec_char),
    .dec_tag           (dec_tag),
    .dec_flush         (dec_flush),
    .lookup_tag        (lookup_tag),
    .lookup_char       (lookup_char),
    .lookup_mask       (lookup_mask),
    .lookup_fault      (lookup_fault),
    .block_done        (block_done),
    .ev_corrected      (ev_corrected),
    .ev_uncorrectable  (ev_uncorrectable),
    .corrected_symbols (corrected_symbols)
  );

  wire [7:0] events = {ev_overflow, ev_lock_lost, ev_hole, ev_uncorrectable, ev_corrected, ev_marker_extra, ev_marker_miss, ev_invalid};

  // registers and map
  wire        map_enable;
  wire [3:0]  bin_shift;
  wire        map_clear;
  wire        map_read_valid;
  wire [9:0]  map_read_addr;
  wire        map_read_ready;
  wire [31:0] map_read_data;
  wire        map_clearing;
  wire [7:0]  open_bin;
  wire        ready;
  wire [31:0] rdata;

  frx_lane_regs u_regs (
    .clk               (clk_char),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .reg_valid         (valid_in),
    .reg_write         (write_in),
    .reg_addr          (addr_in),
    .reg_wdata         (wdata_in),
    .reg_ready         (ready),
    .reg_rdata         (rdata),
    .events            (events),
    .corrected_symbols (corrected_symbols),
    .locked            (in_locked),
    .buffer_writing    (buffer_writing),
    .map_enable        (map_enable),
    .bin_shift         (bin_shift),
    .map_clear         (map_clear),
    .map_read_valid    (map_read_valid),
    .map_read_addr     (map_read_addr),
    .map_read_ready    (map_read_ready),
    .map_read_data     (map_read_data),
    .map_clearing      (map_clearing),
    .open_bin          (open_bin)
  );

  frx_lane_map u_map (
    .clk        (clk_char),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .events     (events),
    .map_enable (map_enable),
    .bin_shift  (bin_shift),
    .map_clear  (map_clear),
    .read_valid (map_read_valid),
    .read_addr  (map_read_addr),
    .read_ready (map_read_ready),
    .read_data  (map_read_data),
    .clearing   (map_clearing),
    .open_bin   (open_bin)
  );

  // output registers
  always @(posedge clk_char) begin
    if (!lane_rst_n) begin
      lane_sb_seen <= 1'b0;
      lane_locked <= 1'b0;
      lane_block_done <= 1'b0;
      lane_event <= 8'd0;
      reg_ready <= 1'b0;
    end else begin
      lane_sb_seen <= sb_seen;
      lane_locked <= in_locked;
      lane_block_done <= block_done;
      lane_event <= events;
      reg_ready <= ready;
    end
  end

  always @(posedge clk_char) begin
    reg_rdata <= rdata;
  end

endmodule
