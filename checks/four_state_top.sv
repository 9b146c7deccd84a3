`timescale 1ps/1ps

module four_state_top;

  logic        clk_char = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_char_n = 1'b0;
  logic        preset_n = 1'b0;
  logic [17:0] phy_char [4];
  logic [3:0]  phy_valid = 4'd0;
  logic        cap_ready = 1'b1;
  logic [15:0] apb_paddr = 16'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        scan_en = 1'b0;
  logic [20:0] scan_in = 21'd0;

  wire [63:0] cap_data;
  wire        cap_valid;
  wire [7:0]  trig_out;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [20:0] scan_out;

  always #450 clk_char = ~clk_char;
  always #5000 pclk = ~pclk;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      phy_char[lane] = 18'd0;
    end
  end

  frx_top dut (
    .clk_char        (clk_char),
    .rst_char_n      (rst_char_n),
    .phy_lane0_char  (phy_char[0]),
    .phy_lane0_valid (phy_valid[0]),
    .phy_lane1_char  (phy_char[1]),
    .phy_lane1_valid (phy_valid[1]),
    .phy_lane2_char  (phy_char[2]),
    .phy_lane2_valid (phy_valid[2]),
    .phy_lane3_char  (phy_char[3]),
    .phy_lane3_valid (phy_valid[3]),
    .cap_data        (cap_data),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .trig_out        (trig_out),
    .pclk            (pclk),
    .preset_n        (preset_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int char_samples = 0;
  int apb_samples = 0;

  // control outputs, sampled away from the active edge
  always @(negedge clk_char) begin
    if (rst_char_n) begin
      char_samples++;
      if ($isunknown(cap_valid) || $isunknown(trig_out)) begin
        errors++;
        if (errors <= 10) begin
          $display("check_four_state frx_top: FAIL at %0t ps cap_valid=%b trig_out=%b", $time, cap_valid, trig_out);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (preset_n) begin
      apb_samples++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        errors++;
        if (errors <= 10) begin
          $display("check_four_state frx_top: FAIL at %0t ps apb_pready=%b apb_pslverr=%b", $time, apb_pready, apb_pslverr);
        end
      end
    end
  end

  task automatic apb_read(input logic [15:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // minimum reset lengths, each in its own clock
  initial begin
    fork
      begin
        repeat (64) @(posedge clk_char);
        rst_char_n <= 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        preset_n <= 1'b1;
      end
    join
    apb_read(16'hF000);
    apb_read(16'hC008);
    repeat (400) @(posedge clk_char);
    apb_read(16'hC008);
    repeat (20) @(posedge clk_char);
    if (errors == 0) begin
      $display("check_four_state frx_top: PASS, %0d clk_char and %0d pclk samples", char_samples, apb_samples);
    end else begin
      $display("check_four_state frx_top: FAIL, %0d unknown samples", errors);
    end
    $finish(0);
  end

endmodule
