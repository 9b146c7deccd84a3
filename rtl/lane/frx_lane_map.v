module frx_lane_map (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [7:0]  events,
  input  wire        map_enable,
  input  wire [3:0]  bin_shift,
  input  wire        map_clear,
  input  wire        read_valid,
  input  wire [9:0]  read_addr,
  output reg         read_ready,
  output reg  [31:0] read_data,
  output reg         clearing,
  output reg  [7:0]  open_bin
);

  reg         ram_ce;
  reg         ram_we;
  reg  [7:0]  ram_addr;
  wire [63:0] low_rdata;
  wire [63:0] high_rdata;
  wire [127:0] counters;

  wire counting = map_enable & ~clearing;
  wire bin_write = ram_we & ~clearing;

  // bin timer
  reg  [22:0] bin_timer;
  wire [14:0] shift_ones = ~(15'h7fff << bin_shift);
  wire        bin_last = (&bin_timer[7:0]) & (&(bin_timer[22:8] | ~shift_ones));
  wire        closing = counting & bin_last;
  wire        timer_clk;

  frx_clock_gate u_timer_gate (
    .clk     (clk),
    .enable  (counting | map_clear),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (timer_clk)
  );

  // a lowered bin_shift takes effect at the next point where the low bits are all ones
  always @(posedge timer_clk) begin
    if (!rst_n || map_clear || closing) begin
      bin_timer <= 23'd0;
    end else begin
      bin_timer <= bin_timer + 23'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || map_clear) begin
      open_bin <= 8'd0;
    end else if (closing) begin
      open_bin <= open_bin + 8'd1;
    end
  end

  // open bin counters
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_counter
      reg  [15:0] value;
      wire        full = &value;
      wire        bump = counting & events[index] & ~full;
      wire        counter_clk;

      frx_clock_gate u_gate (
        .clk     (clk),
        .enable  (map_clear | bin_write | bump),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (counter_clk)
      );

      // the macros take these registers in the bin_write cycle while the new bin starts counting
      always @(posedge counter_clk) begin
        if (!rst_n || map_clear) begin
          value <= 16'd0;
        end else if (bin_write) begin
          value <= {15'd0, counting & events[index]};
        end else begin
          value <= value + 16'd1;
        end
      end

      assign counters[16*index +: 16] = value;
    end
  endgenerate

  // read requests
  reg        read_waiting;
  reg  [9:0] read_word;
  wire [9:0] read_target = read_valid ? read_addr : read_word;
  wire       read_request = read_valid | read_waiting;
  wire       read_zero = read_request & clearing;
  wire       read_issue = read_request & ~clearing & ~closing;

  always @(posedge clk) begin
    if (read_valid) begin
      read_word <= read_addr;
    end
  end

  // the sweep writes the counters, which hold zero for the whole clear
  // a bin write takes the port first and a read waits one cycle behind it
  always @(posedge clk) begin
    if (!rst_n || map_clear) begin
      clearing <= 1'b1;
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= 8'd0;
    end else if (clearing && !(&ram_addr)) begin
      ram_addr <= ram_addr + 8'd1;
    end else begin
      clearing <= 1'b0;
      ram_ce <= closing | read_issue;
      ram_we <= closing;
      ram_addr <= closing ? open_bin : read_target[9:2];
    end
  end

  frx_sram_256x64 u_ram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (counters[63:0]),
    .rdata   (low_rdata)
  );

  frx_sram_256x64 u_ram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (counters[127:64]),
    .rdata   (high_rdata)
  );

  // read pipeline
  reg        read_issued;
  reg        read_returned;
  reg        zero_issued;
  reg        zero_returned;
  reg  [1:0] part_issued;
  reg  [1:0] part_returned;
  reg [31:0] entry_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_waiting <= read_request & ~clearing & closing;
      read_issued <= read_issue | read_zero;
      read_returned <= read_issued;
      read_ready <= read_returned;
    end
  end

  always @(posedge clk) begin
    zero_issued <= read_zero;
    part_issued <= read_target[1:0];
    zero_returned <= zero_issued;
    part_returned <= part_issued;
  end

  always @(*) begin
    case (part_returned)
      2'd0: entry_half = low_rdata[31:0];
      2'd1: entry_half = low_rdata[63:32];
      2'd2: entry_half = high_rdata[31:0];
      default: entry_half = high_rdata[63:32];
    endcase
  end

  always @(posedge clk) begin
    read_data <= zero_returned ? 32'd0 : entry_half;
  end

endmodule
