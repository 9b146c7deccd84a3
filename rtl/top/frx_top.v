module frx_top (
  input  wire        clk_char,
  input  wire        rst_char_n,
  input  wire [17:0] phy_lane0_char,
  input  wire        phy_lane0_valid,
  input  wire [17:0] phy_lane1_char,
  input  wire        phy_lane1_valid,
  input  wire [17:0] phy_lane2_char,
  input  wire        phy_lane2_valid,
  input  wire [17:0] phy_lane3_char,
  input  wire        phy_lane3_valid,
  output wire [63:0] cap_data,
  output wire        cap_valid,
  input  wire        cap_ready,
  output wire [7:0]  trig_out,
  input  wire        pclk,
  input  wire        preset_n,
  input  wire [15:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  input  wire        scan_en,
  input  wire [20:0] scan_in,
  output wire [20:0] scan_out
);

  // resets
  wire       rst_n;
  wire [3:0] lane_rst_n;
  wire       char_ready;
  wire       apb_rst_n;

  frx_reset u_reset (
    .clk_char   (clk_char),
    .rst_char_n (rst_char_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .rst_n      (rst_n),
    .lane_rst_n (lane_rst_n),
    .char_ready (char_ready),
    .apb_rst_n  (apb_rst_n)
  );

  // apb bridge
  wire        bus_req;
  wire        bus_write;
  wire [15:2] bus_addr;
  wire [31:0] bus_wdata;
  wire        bus_done;
  wire [31:0] bus_rdata;
  wire        bus_error;

  frx_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr[15:2]),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_char    (clk_char),
    .rst_n       (rst_n),
    .char_ready  (char_ready),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  // An access is taken in its setup phase, or later while an earlier handshake
  // winds down, so PENABLE adds nothing. Byte address bits 1:0 are ignored.
  wire apb_unused = &{1'b0, apb_penable, apb_paddr[1:0]};


  // register bus
  wire [3:0]   reg_valid;
  wire         reg_write;
  wire [10:0]  reg_addr;
  wire [31:0]  reg_wdata;
  wire [3:0]   reg_ready;
  wire [127:0] reg_rdata;

  wire         map_req;
  wire [9:0]   map_index;
  wire         map_ack;
  wire [63:0]  map_rdata;
  wire         map_clearing;

  wire         tbl_req;
  wire         tbl_write;
  wire         tbl_column;
  wire [7:0]   tbl_index;
  wire [127:0] tbl_wdata;
  wire         tbl_ack;
  wire [127:0] tbl_rdata;

  wire         top_write;
  wire [3:0]   top_addr;
  wire [31:0]  top_wdata;
  wire [31:0]  top_rdata;

  wire         ref_enable;

  frx_regbus u_regbus (
    .clk          (clk_char),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .bus_error    (bus_error),
    .lane_valid   (reg_valid),
    .lane_write   (reg_write),
    .lane_addr    (reg_addr),
    .lane_wdata   (reg_wdata),
    .lane_ready   (reg_ready),
    .lane_rdata   (reg_rdata),
    .map_req      (map_req),
    .map_index    (map_index),
    .map_ack      (map_ack),
    .map_rdata    (map_rdata),
    .map_clearing (map_clearing),
    .ref_enable   (ref_enable),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_column   (tbl_column),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .top_write    (top_write),
    .top_addr     (top_addr),
    .top_wdata    (top_wdata),
    .top_rdata    (top_rdata)
  );

  // lanes
  wire [71:0] phy_char = {phy_lane3_char, phy_lane2_char, phy_lane1_char, phy_lane0_char};
  wire [3:0]  phy_valid = {phy_lane3_valid, phy_lane2_valid, phy_lane1_valid, phy_lane0_valid};

  wire [63:0] lane_data;
  wire [3:0]  lane_valid;
  wire [3:0]  lane_sb_start;
  wire [3:0]  lane_fault;
  wire [3:0]  lane_sb_seen;
  wire [3:0]  lane_locked;
  wire [3:0]  lane_block_done;
  wire [31:0] lane_event;
  wire [3:0]  piped_lock_lost;
  wire [3:0]  piped_corrected;
  wire [3:0]  align_read;
  wire [3:0]  align_clear;

  wire [3:0]   pin_reg_valid;
  wire [3:0]   pin_reg_write;
  wire [43:0]  pin_reg_addr;
  wire [127:0] pin_reg_wdata;
  wire [3:0]   pin_reg_ready;
  wire [127:0] pin_reg_rdata;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      frx_pipe #(
        .WIDTH  (45),
        .STAGES (2)
      ) u_reg_pipe_in (
        .clk (clk_char),
        .d   ({reg_valid[lane], reg_write, reg_addr, reg_wdata}),
        .q   ({pin_reg_valid[lane], pin_reg_write[lane], pin_reg_addr[11*lane +: 11], pin_reg_wdata[32*lane +: 32]})
      );

      frx_pipe #(
        .WIDTH  (33),
        .STAGES (2)
      ) u_reg_pipe_out (
        .clk (clk_char),
        .d   ({pin_reg_ready[lane], pin_reg_rdata[32*lane +: 32]}),
        .q   ({reg_ready[lane], reg_rdata[32*lane +: 32]})
      );

      frx_pipe #(
        .WIDTH  (2),
        .STAGES (2)
      ) u_event_pipe (
        .clk (clk_char),
        .d   ({lane_event[8*lane+6], lane_event[8*lane+3]}),
        .q   ({piped_lock_lost[lane], piped_corrected[lane]})
      );

      // the other lane events are counted inside the lane
      wire event_unused = &{1'b0, lane_event[8*lane+7], lane_event[8*lane+5 -: 2], lane_event[8*lane+2 -: 3]};
    end
  endgenerate

  frx_lane u_lane0 (
    .clk_char        (clk_char),
    .rst_n           (lane_rst_n[0]),
    .phy_char        (phy_char[17:0]),
    .phy_valid       (phy_valid[0]),
    .lane_data       (lane_data[15:0]),
    .lane_valid      (lane_valid[0]),
    .lane_sb_start   (lane_sb_start[0]),
    .lane_fault      (lane_fault[0]),
    .lane_sb_seen    (lane_sb_seen[0]),
    .lane_locked     (lane_locked[0]),
    .lane_block_done (lane_block_done[0]),
    .lane_event      (lane_event[7:0]),
    .align_read      (align_read[0]),
    .align_clear     (align_clear[0]),
    .reg_valid       (pin_reg_valid[0]),
    .reg_write       (pin_reg_write[0]),
    .reg_addr        (pin_reg_addr[10:0]),
    .reg_wdata       (pin_reg_wdata[31:0]),
    .reg_ready       (pin_reg_ready[0]),
    .reg_rdata       (pin_reg_rdata[31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  frx_lane u_lane1 (
    .clk_char        (clk_char),
    .rst_n           (lane_rst_n[1]),
    .phy_char        (phy_char[35:18]),
    .phy_valid       (phy_valid[1]),
    .lane_data       (lane_data[31:16]),
    .lane_valid      (lane_valid[1]),
    .lane_sb_start   (lane_sb_start[1]),
    .lane_fault      (lane_fault[1]),
    .lane_sb_seen    (lane_sb_seen[1]),
    .lane_locked     (lane_locked[1]),
    .lane_block_done (lane_block_done[1]),
    .lane_event      (lane_event[15:8]),
    .align_read      (align_read[1]),
    .align_clear     (align_clear[1]),
    .reg_valid       (pin_reg_valid[1]),
    .reg_write       (pin_reg_write[1]),
    .reg_addr        (pin_reg_addr[21:11]),
    .reg_wdata       (pin_reg_wdata[63:32]),
    .reg_ready       (pin_reg_ready[1]),
    .reg_rdata       (pin_reg_rdata[63:32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  frx_lane u_lane2 (
    .clk_char        (clk_char),
    .rst_n           (lane_rst_n[2]),
    .phy_char        (phy_char[53:36]),
    .phy_valid       (phy_valid[2]),
    .lane_data       (lane_data[47:32]),
    .lane_valid      (lane_valid[2]),
    .lane_sb_start   (lane_sb_start[2]),
    .lane_fault      (lane_fault[2]),
    .lane_sb_seen    (lane_sb_seen[2]),
    .lane_locked     (lane_locked[2]),
    .lane_block_done (lane_block_done[2]),
    .lane_event      (lane_event[23:16]),
    .align_read      (align_read[2]),
    .align_clear     (align_clear[2]),
    .reg_valid       (pin_reg_valid[2]),
    .reg_write       (pin_reg_write[2]),
    .reg_addr        (pin_reg_addr[32:22]),
    .reg_wdata       (pin_reg_wdata[95:64]),
    .reg_ready       (pin_reg_ready[2]),
    .reg_rdata       (pin_reg_rdata[95:64]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  frx_lane u_lane3 (
    .clk_char        (clk_char),
    .rst_n           (lane_rst_n[3]),
    .phy_char        (phy_char[71:54]),
    .phy_valid       (phy_valid[3]),
    .lane_data       (lane_data[63:48]),
    .lane_valid      (lane_valid[3]),
    .lane_sb_start   (lane_sb_start[3]),
    .lane_fault      (lane_fault[3]),
    .lane_sb_seen    (lane_sb_seen[3]),
    .lane_locked     (lane_locked[3]),
    .lane_block_done (lane_block_done[3]),
    .lane_event      (lane_event[31:24]),
    .align_read      (align_read[3]),
    .align_clear     (align_clear[3]),
    .reg_valid       (pin_reg_valid[3]),
    .reg_write       (pin_reg_write[3]),
    .reg_addr        (pin_reg_addr[43:33]),
    .reg_wdata       (pin_reg_wdata[127:96]),
    .reg_ready       (pin_reg_ready[3]),
    .reg_rdata       (pin_reg_rdata[127:96]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // top chains are stitched at scan insertion
  assign scan_out[20:16] = 5'd0;
  wire scan_in_unused = &{1'b0, scan_in[20:16]};

  // top registers
  wire        align_enable;
  wire [1:0]  capture_source;
  wire [1:0]  pixel_op;
  wire        frame_map_clear;
  wire [31:0] compare_mask;
  wire [1:0]  tile_w;
  wire [2:0]  tile_h;
  wire [7:0]  map_pitch;
  wire [31:0] trig_select;

  // aligner
  wire        al_valid;
  wire [63:0] al_data;
  wire        al_sb_start;
  wire        al_fault;
  wire        aligned;
  wire        ev_aligned;
  wire        ev_align_lost;
  wire        ev_lockstep;
  wire [3:0]  lanes_locked;

  frx_aligner u_aligner (
    .clk             (clk_char),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .align_enable    (align_enable),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_sb_start   (lane_sb_start),
    .lane_fault      (lane_fault),
    .lane_sb_seen    (lane_sb_seen),
    .lane_locked     (lane_locked),
    .lane_block_done (lane_block_done),
    .align_read      (align_read),
    .align_clear     (align_clear),
    .al_valid        (al_valid),
    .al_data         (al_data),
    .al_sb_start     (al_sb_start),
    .al_fault        (al_fault),
    .aligned         (aligned),
    .ev_aligned      (ev_aligned),
    .ev_align_lost   (ev_align_lost),
    .ev_lockstep     (ev_lockstep),
    .lanes_locked    (lanes_locked)
  );

  // rebuild
  wire        rb_pixel;
  wire        rb_blank_unused;
  wire [63:0] rb_data;
  wire        rb_reaim;
  wire        rb_reaim_frame;
  wire        rb_reaim_line;
  wire [15:0] rb_x;
  wire [15:0] rb_y;
  wire        rb_fault;
  wire        pkt_valid;
  wire [63:0] pkt_data;
  wire        pkt_header;
  wire        ev_format_error;
  wire        ev_packet;
  wire        ev_frame;

  frx_rebuild u_rebuild (
    .clk             (clk_char),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .al_valid        (al_valid),
    .al_data         (al_data),
    .al_sb_start     (al_sb_start),
    .al_fault        (al_fault),
    .rb_pixel        (rb_pixel),
    .rb_blank        (rb_blank_unused),
    .rb_data         (rb_data),
    .rb_reaim        (rb_reaim),
    .rb_reaim_frame  (rb_reaim_frame),
    .rb_reaim_line   (rb_reaim_line),
    .rb_x            (rb_x),
    .rb_y            (rb_y),
    .rb_fault        (rb_fault),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_header      (pkt_header),
    .ev_format_error (ev_format_error),
    .ev_packet       (ev_packet),
    .ev_frame        (ev_frame)
  );

  // reference generator
  wire        cmp_in_valid;
  wire [63:0] cmp_in_data;
  wire [63:0] cmp_in_expected;
  wire [15:0] cmp_in_x;
  wire [15:0] cmp_in_y;
  wire        cmp_in_reaim;
  wire        cmp_in_reaim_frame;
  wire        cmp_in_reaim_line;
  wire        cmp_in_fault;

  frx_refgen u_refgen (
    .clk                (clk_char),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ref_enable         (ref_enable),
    .pixel_op           (pixel_op),
    .rb_pixel           (rb_pixel),
    .rb_data            (rb_data),
    .rb_reaim           (rb_reaim),
    .rb_reaim_frame     (rb_reaim_frame),
    .rb_reaim_line      (rb_reaim_line),
    .rb_x               (rb_x),
    .rb_y               (rb_y),
    .rb_fault           (rb_fault),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_column         (tbl_column),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .cmp_in_valid       (cmp_in_valid),
    .cmp_in_data        (cmp_in_data),
    .cmp_in_expected    (cmp_in_expected),
    .cmp_in_x           (cmp_in_x),
    .cmp_in_y           (cmp_in_y),
    .cmp_in_reaim       (cmp_in_reaim),
    .cmp_in_reaim_frame (cmp_in_reaim_frame),
    .cmp_in_reaim_line  (cmp_in_reaim_line),
    .cmp_in_fault       (cmp_in_fault)
  );

  // comparator
  wire        res_valid;
  wire [15:0] res_x;
  wire [15:0] res_y;
  wire [1:0]  res_mismatch;
  wire [29:0] res_diff;
  wire        res_reaim;
  wire        res_frame;
  wire        res_line;
  wire        res_active;
  wire        inc_compared;
  wire [1:0]  inc_mismatch_pixels;

  frx_comparator u_comparator (
    .clk                 (clk_char),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ref_enable          (ref_enable),
    .aligned             (aligned),
    .compare_mask        (compare_mask),
    .cmp_in_valid        (cmp_in_valid),
    .cmp_in_data         (cmp_in_data),
    .cmp_in_expected     (cmp_in_expected),
    .cmp_in_x            (cmp_in_x),
    .cmp_in_y            (cmp_in_y),
    .cmp_in_reaim        (cmp_in_reaim),
    .cmp_in_reaim_frame  (cmp_in_reaim_frame),
    .cmp_in_reaim_line   (cmp_in_reaim_line),
    .cmp_in_fault        (cmp_in_fault),
    .res_valid           (res_valid),
    .res_x               (res_x),
    .res_y               (res_y),
    .res_mismatch        (res_mismatch),
    .res_diff            (res_diff),
    .res_reaim           (res_reaim),
    .res_frame           (res_frame),
    .res_line            (res_line),
    .res_active          (res_active),
    .inc_compared        (inc_compared),
    .inc_mismatch_pixels (inc_mismatch_pixels)
  );

  // frame map
  wire map_overrun;

  frx_frame_map u_frame_map (
    .clk          (clk_char),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tile_w       (tile_w),
    .tile_h       (tile_h),
    .map_pitch    (map_pitch),
    .map_clear    (frame_map_clear),
    .res_valid    (res_valid),
    .res_x        (res_x[15:4]),
    .res_y        (res_y),
    .res_mismatch (res_mismatch),
    .res_reaim    (res_reaim),
    .res_active   (res_active),
    .map_req      (map_req),
    .map_index    (map_index),
    .map_ack      (map_ack),
    .map_rdata    (map_rdata),
    .map_clearing (map_clearing),
    .map_overrun  (map_overrun)
  );

  // capture
  wire capture_drop;

  frx_capture u_capture (
    .clk            (clk_char),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture_source (capture_source),
    .al_valid       (al_valid),
    .al_data        (al_data),
    .res_valid      (res_valid),
    .res_x          (res_x),
    .res_y          (res_y),
    .res_mismatch   (res_mismatch),
    .res_diff       (res_diff),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .drop           (capture_drop)
  );

  // trigger
  wire fault_word = al_valid & al_fault;
  wire mismatch_word = res_valid & (|res_mismatch);

  wire [15:1] trigger_events = {
    map_overrun,
    |piped_corrected,
    ev_lockstep,
    piped_lock_lost,
    pkt_valid & pkt_header,
    capture_drop,
    ev_align_lost,
    ev_aligned,
    fault_word,
    res_reaim & res_line,
    res_reaim & res_frame,
    mismatch_word
  };

  frx_trigger u_trigger (
    .clk         (clk_char),
    .rst_n       (rst_n),
    .trig_select (trig_select),
    .events      (trigger_events),
    .trig_out    (trig_out)
  );

  frx_top_regs u_top_regs (
    .clk                 (clk_char),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .top_write           (top_write),
    .top_addr            (top_addr),
    .top_wdata           (top_wdata),
    .top_rdata           (top_rdata),
    .align_enable        (align_enable),
    .ref_enable          (ref_enable),
    .capture_source      (capture_source),
    .pixel_op            (pixel_op),
    .frame_map_clear     (frame_map_clear),
    .compare_mask        (compare_mask),
    .tile_w              (tile_w),
    .tile_h              (tile_h),
    .map_pitch           (map_pitch),
    .trig_select         (trig_select),
    .aligned             (aligned),
    .lanes_locked        (lanes_locked),
    .map_clearing        (map_clearing),
    .map_overrun         (map_overrun),
    .inc_mismatch_pixels (inc_mismatch_pixels),
    .inc_compared        (inc_compared),
    .inc_fault_word      (fault_word),
    .inc_aligned         (ev_aligned),
    .inc_lockstep        (ev_lockstep),
    .inc_capture_drop    (capture_drop),
    .inc_packet          (ev_packet),
    .inc_format_error    (ev_format_error),
    .inc_frame           (ev_frame)
  );

endmodule
