`timescale 1ps/1ps

module four_state_lane;

  logic        clk_char = 1'b0;
  logic        rst_n = 1'b0;
  logic [17:0] phy_char = 18'd0;
  logic        phy_valid = 1'b0;
  logic        align_read = 1'b0;
  logic        align_clear = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [10:0] reg_addr = 11'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;

  wire [15:0] lane_data;
  wire        lane_valid;
  wire        lane_sb_start;
  wire        lane_fault;
  wire        lane_sb_seen;
  wire        lane_locked;
  wire        lane_block_done;
  wire [7:0]  lane_event;
  wire        reg_ready;
  wire [31:0] reg_rdata;
  wire [3:0]  scan_out;

  always #450 clk_char = ~clk_char;

  frx_lane dut (
    .clk_char        (clk_char),
    .rst_n           (rst_n),
    .phy_char        (phy_char),
    .phy_valid       (phy_valid),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_sb_start   (lane_sb_start),
    .lane_fault      (lane_fault),
    .lane_sb_seen    (lane_sb_seen),
    .lane_locked     (lane_locked),
    .lane_block_done (lane_block_done),
    .lane_event      (lane_event),
    .align_read      (align_read),
    .align_clear     (align_clear),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  wire [14:0] controls = {lane_valid, lane_sb_start, lane_fault, lane_sb_seen, lane_locked,
                          lane_block_done, lane_event, reg_ready};

  int errors = 0;
  int samples = 0;

  always @(negedge clk_char) begin
    if (rst_n) begin
      samples++;
      if ($isunknown(controls)) begin
        errors++;
        if (errors <= 10) begin
          $display("check_four_state frx_lane: FAIL at %0t ps lane_valid=%b lane_sb_start=%b lane_fault=%b lane_sb_seen=%b lane_locked=%b lane_block_done=%b lane_event=%b reg_ready=%b",
                   $time, lane_valid, lane_sb_start, lane_fault, lane_sb_seen, lane_locked, lane_block_done, lane_event, reg_ready);
        end
      end
    end
  end

  // lane status read over the register bus
  task automatic status_read();
    @(posedge clk_char);
    reg_addr <= 11'h402;
    reg_valid <= 1'b1;
    @(posedge clk_char);
    reg_valid <= 1'b0;
    repeat (20) @(posedge clk_char);
  endtask

  initial begin
    repeat (64) @(posedge clk_char);
    rst_n <= 1'b1;
    status_read();
    repeat (400) @(posedge clk_char);
    status_read();
    if (errors == 0) begin
      $display("check_four_state frx_lane: PASS, %0d samples", samples);
    end else begin
      $display("check_four_state frx_lane: FAIL, %0d unknown samples", errors);
    end
    $finish(0);
  end

endmodule
