`timescale 1ns/1ps

module scan_driver #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 100;
  localparam int DEPTH = 4096;

  int lengths [CHAINS];
  logic [DEPTH-1:0] patterns [CHAINS];
  int edges = 0;
  int longest = 0;
  int errors = 0;

  initial begin
    string file_name;
    int handle;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("check_scan_shift: FAIL, no +lengths file");
      $finish(0);
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("check_scan_shift: FAIL, cannot open %s", file_name);
      $finish(0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d\n", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $display("check_scan_shift: FAIL, no length for chain %0d in %s", chain, file_name);
        $finish(0);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    $fclose(handle);
    if (longest + PATTERN >= DEPTH) begin
      $display("check_scan_shift: FAIL, a chain of %0d flops is longer than the bench allows", longest);
      $finish(0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < DEPTH; bit_index++) begin
        patterns[chain][bit_index] = $urandom_range(1, 0);
      end
      scan_in[chain] = patterns[chain][0];
    end
  end

  // scan_out after edge n holds the bit driven before edge n - length + 1,
  // inverted once for every stage because the scan flops have only QN
  always @(negedge clk) begin
    edges++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic expected;
      length = lengths[chain];
      if (edges == length - 1 && !$isunknown(scan_out[chain])) begin
        errors++;
        $display("check_scan_shift: FAIL chain %0d shows a known bit after %0d edges, before its length %0d", chain, edges, length);
      end
      if (edges >= length && edges < length + PATTERN) begin
        expected = patterns[chain][edges - length] ^ length[0];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("check_scan_shift: FAIL chain %0d after %0d edges shows %b, expected %b", chain, edges, scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] <= patterns[chain][edges];
    end
    if (edges == longest + PATTERN) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("check_scan_shift: chain %0d length %0d", chain, lengths[chain]);
      end
      if (errors == 0) begin
        $display("check_scan_shift: PASS, %0d chains over %0d edges", CHAINS, edges);
      end else begin
        $display("check_scan_shift: FAIL, %0d wrong bits", errors);
      end
      $finish(0);
    end
  end

endmodule

module scan_shift_lane;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  always #5 clk = ~clk;

  scan_driver #(.CHAINS(4)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  frx_lane dut (
    .clk_char        (clk),
    .rst_n           (1'b0),
    .phy_char        (18'd0),
    .phy_valid       (1'b0),
    .lane_data       (),
    .lane_valid      (),
    .lane_sb_start   (),
    .lane_fault      (),
    .lane_sb_seen    (),
    .lane_locked     (),
    .lane_block_done (),
    .lane_event      (),
    .align_read      (1'b0),
    .align_clear     (1'b0),
    .reg_valid       (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (11'd0),
    .reg_wdata       (32'd0),
    .reg_ready       (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule

module scan_shift_top;

  logic        clk = 1'b0;
  logic [20:0] scan_in;
  wire  [20:0] scan_out;

  always #5 clk = ~clk;

  scan_driver #(.CHAINS(21)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks run at 10 ns in mode shift, so one waveform serves them
  frx_top dut (
    .clk_char        (clk),
    .rst_char_n      (1'b0),
    .phy_lane0_char  (18'd0),
    .phy_lane0_valid (1'b0),
    .phy_lane1_char  (18'd0),
    .phy_lane1_valid (1'b0),
    .phy_lane2_char  (18'd0),
    .phy_lane2_valid (1'b0),
    .phy_lane3_char  (18'd0),
    .phy_lane3_valid (1'b0),
    .cap_data        (),
    .cap_valid       (),
    .cap_ready       (1'b0),
    .trig_out        (),
    .pclk            (clk),
    .preset_n        (1'b0),
    .apb_paddr       (16'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
