module frx_lane_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [10:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ready,
  output wire [31:0] reg_rdata,
  input  wire [7:0]  events,
  input  wire [1:0]  corrected_symbols,
  input  wire        locked,
  input  wire        buffer_writing,
  output reg         map_enable,
  output reg  [3:0]  bin_shift,
  output wire        map_clear,
  output wire        map_read_valid,
  output wire [9:0]  map_read_addr,
  input  wire        map_read_ready,
  input  wire [31:0] map_read_data,
  input  wire        map_clearing,
  input  wire [7:0]  open_bin
);

  localparam [10:0] LANE_CTRL       = 11'h400;
  localparam [10:0] LANE_COMMAND    = 11'h401;
  localparam [10:0] LANE_STATUS     = 11'h402;
  localparam [10:0] CORRECTED_BYTES = 11'h403;
  localparam [10:0] EVENT_TOTAL0    = 11'h404;
  localparam [10:0] EVENT_TOTAL1    = 11'h405;
  localparam [10:0] EVENT_TOTAL2    = 11'h406;
  localparam [10:0] EVENT_TOTAL3    = 11'h407;
  localparam [10:0] EVENT_TOTAL4    = 11'h408;
  localparam [10:0] EVENT_TOTAL5    = 11'h409;
  localparam [10:0] EVENT_TOTAL6    = 11'h40a;
  localparam [10:0] EVENT_TOTAL7    = 11'h40b;

  // decode
  wire map_access = ~reg_addr[10];
  wire local_done = reg_valid & ~(map_access & ~reg_write);
  wire write_command = reg_valid & reg_write & (reg_addr == LANE_COMMAND);
  wire clear_totals = write_command & reg_wdata[1];

  assign map_read_valid = reg_valid & map_access & ~reg_write;
  assign map_read_addr = reg_addr[9:0];
  assign map_clear = write_command & reg_wdata[0];

  // no lane register holds bits 31:5
  wire wdata_unused = ^reg_wdata[31:5];

  // configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      map_enable <= 1'b0;
      bin_shift <= 4'd0;
    end else if (reg_valid && reg_write && reg_addr == LANE_CTRL) begin
      map_enable <= reg_wdata[0];
      bin_shift <= reg_wdata[4:1];
    end
  end

  // event totals
  wire [255:0] totals;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_total
      reg  [31:0] value;
      wire        full = &value;
      wire        total_clk;

      frx_clock_gate u_gate (
        .clk     (clk),
        .enable  (clear_totals | (events[index] & ~full)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (total_clk)
      );

      always @(posedge total_clk) begin
        if (!rst_n || clear_totals) begin
          value <= 32'd0;
        end else begin
          value <= value + 32'd1;
        end
      end

      assign totals[32*index +: 32] = value;
    end
  endgenerate

  // corrected symbols
  reg  [31:0] corrected_bytes;
  wire [32:0] corrected_sum = {1'b0, corrected_bytes} + {31'd0, corrected_symbols};
  wire        corrected_clk;

  frx_clock_gate u_corrected_gate (
    .clk     (clk),
    .enable  (clear_totals | (events[3] & ~(&corrected_bytes))),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (corrected_clk)
  );

  always @(posedge corrected_clk) begin
    if (!rst_n || clear_totals) begin
      corrected_bytes <= 32'd0;
    end else if (corrected_sum[32]) begin
      corrected_bytes <= 32'hffffffff;
    end else begin
      corrected_bytes <= corrected_sum[31:0];
    end
  end

  // read data
  reg [31:0] local_data;

  always @(*) begin
    case (reg_addr)
      LANE_CTRL:       local_data = {27'd0, bin_shift, map_enable};
      LANE_STATUS:     local_data = {21'd0, buffer_writing, open_bin, map_clearing, locked};
      CORRECTED_BYTES: local_data = corrected_bytes;
      EVENT_TOTAL0:    local_data = totals[31:0];
      EVENT_TOTAL1:    local_data = totals[63:32];
      EVENT_TOTAL2:    local_data = totals[95:64];
      EVENT_TOTAL3:    local_data = totals[127:96];
      EVENT_TOTAL4:    local_data = totals[159:128];
      EVENT_TOTAL5:    local_data = totals[191:160];
      EVENT_TOTAL6:    local_data = totals[223:192];
      EVENT_TOTAL7:    local_data = totals[255:224];
      default:         local_data = 32'd0;
    endcase
  end

  // read data is zero outside reg_ready
  assign reg_ready = local_done | map_read_ready;
  assign reg_rdata = map_read_ready ? map_read_data : ((local_done & ~reg_write) ? local_data : 32'd0);

endmodule
