module frx_regbus (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         bus_req,
  input  wire         bus_write,
  input  wire [15:2]  bus_addr,
  input  wire [31:0]  bus_wdata,
  output reg          bus_done,
  output reg  [31:0]  bus_rdata,
  output reg          bus_error,

  output reg  [3:0]   lane_valid,
  output reg          lane_write,
  output wire [10:0]  lane_addr,
  output wire [31:0]  lane_wdata,
  input  wire [3:0]   lane_ready,
  input  wire [127:0] lane_rdata,

  output reg          map_req,
  output wire [9:0]   map_index,
  input  wire         map_ack,
  input  wire [63:0]  map_rdata,
  input  wire         map_clearing,

  input  wire         ref_enable,
  output reg          tbl_req,
  output reg          tbl_write,
  output wire         tbl_column,
  output wire [7:0]   tbl_index,
  output wire [127:0] tbl_wdata,
  input  wire         tbl_ack,
  input  wire [127:0] tbl_rdata,

  output reg          top_write,
  output wire [3:0]   top_addr,
  output wire [31:0]  top_wdata,
  input  wire [31:0]  top_rdata
);

  localparam [10:0] LANE_COMMAND = 11'h401;

  // A lane map clear runs 256 cycles from the lane seeing the command or its
  // reset. The window opens as the command leaves, so it also spans the two
  // pipe registers and the lane's input register, with 16 cycles to spare.
  localparam [8:0] LANE_CLEAR_CYCLES = 9'd272;

  localparam [2:0] BUS_IDLE  = 3'd0;
  localparam [2:0] BUS_LANE  = 3'd1;
  localparam [2:0] BUS_MAP   = 3'd2;
  localparam [2:0] BUS_TABLE = 3'd3;
  localparam [2:0] BUS_TOP   = 3'd4;

  // held request
  reg [14:2] hold_addr;
  reg [31:0] hold_wdata;

  always @(posedge clk) begin
    if (bus_req) begin
      hold_addr <= bus_addr[14:2];
      hold_wdata <= bus_wdata;
    end
  end

  assign lane_addr = hold_addr[12:2];
  assign lane_wdata = hold_wdata;
  assign map_index = hold_addr[12:3];
  assign tbl_column = ~hold_addr[12];
  assign tbl_index = hold_addr[11:4];
  assign top_addr = hold_addr[5:2];
  assign top_wdata = hold_wdata;

  // region decode
  wire [1:0]  lane = bus_addr[14:13];
  wire        lane_region = ~bus_addr[15];
  wire        lane_map = lane_region & ~bus_addr[12];
  wire        frame_map = bus_addr[15:13] == 3'b100;
  wire        table_region = bus_addr[15:13] == 3'b101;
  wire        table_stage = table_region & bus_write & (bus_addr[3:2] != 2'd3);
  wire        top_region = bus_addr[15:6] == 10'h300;
  wire        lane_command = lane_region & bus_write & (bus_addr[12:2] == LANE_COMMAND) & bus_wdata[0];

  // lane map clear windows
  reg  [8:0] clear_count [0:3];
  wire [3:0] lane_clearing;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_window
      wire start_window = bus_req & lane_command & (lane == index);

      always @(posedge clk) begin
        if (!rst_n || start_window) begin
          clear_count[index] <= LANE_CLEAR_CYCLES;
        end else if (clear_count[index] != 9'd0) begin
          clear_count[index] <= clear_count[index] - 9'd1;
        end
      end

      assign lane_clearing[index] = clear_count[index] != 9'd0;
    end
  endgenerate

  wire lane_refused = lane_map & ~bus_write & lane_clearing[lane];
  wire map_refused = frame_map & ~bus_write & map_clearing;
  wire table_refused = table_region & ref_enable;

  // table staging
  reg  [95:0] staging;
  wire        staging_clk;

  frx_clock_gate u_staging_gate (
    .clk     (clk),
    .enable  (bus_req & table_stage & ~ref_enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always @(posedge staging_clk) begin
    case (bus_addr[3:2])
      2'd0: staging[31:0] <= bus_wdata;
      2'd1: staging[63:32] <= bus_wdata;
      default: staging[95:64] <= bus_wdata;
    endcase
  end

  assign tbl_wdata = {hold_wdata, staging};

  // read data selects
  reg [31:0] lane_word;
  reg [31:0] table_word;

  always @(*) begin
    case (hold_addr[14:13])
      2'd0: lane_word = lane_rdata[31:0];
      2'd1: lane_word = lane_rdata[63:32];
      2'd2: lane_word = lane_rdata[95:64];
      default: lane_word = lane_rdata[127:96];
    endcase
  end

  always @(*) begin
    case (hold_addr[3:2])
      2'd0: table_word = tbl_rdata[31:0];
      2'd1: table_word = tbl_rdata[63:32];
      2'd2: table_word = tbl_rdata[95:64];
      default: table_word = tbl_rdata[127:96];
    endcase
  end

  reg  [3:0] lane_valid_held;
  wire       lane_answer = |(lane_ready & lane_valid_held);

  // request sequencing
  reg [2:0] state;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= 32'd0;
      lane_valid <= 4'd0;
      lane_valid_held <= 4'd0;
      lane_write <= 1'b0;
      map_req <= 1'b0;
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
      top_write <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      lane_valid <= 4'd0;
      map_req <= 1'b0;
      tbl_req <= 1'b0;
      top_write <= 1'b0;
      case (state)
        BUS_IDLE: begin
          if (bus_req) begin
            bus_rdata <= 32'd0;
            if (lane_refused || map_refused || table_refused) begin
              bus_done <= 1'b1;
              bus_error <= 1'b1;
            end else if (lane_region && !(lane_map && bus_write)) begin
              lane_valid <= 4'b0001 << lane;
              lane_valid_held <= 4'b0001 << lane;
              lane_write <= bus_write;
              state <= BUS_LANE;
            end else if (frame_map && !bus_write) begin
              map_req <= 1'b1;
              state <= BUS_MAP;
            end else if (table_region && !table_stage) begin
              tbl_req <= 1'b1;
              tbl_write <= bus_write;
              state <= BUS_TABLE;
            end else if (top_region) begin
              top_write <= bus_write;
              state <= BUS_TOP;
            end else begin
              bus_done <= 1'b1;
            end
          end
        end
        BUS_LANE: begin
          if (lane_answer) begin
            bus_done <= 1'b1;
            bus_rdata <= lane_write ? 32'd0 : lane_word;
            lane_valid_held <= 4'd0;
            state <= BUS_IDLE;
          end
        end
        BUS_MAP: begin
          if (map_ack) begin
            bus_done <= 1'b1;
            bus_rdata <= hold_addr[2] ? map_rdata[63:32] : map_rdata[31:0];
            state <= BUS_IDLE;
          end
        end
        BUS_TABLE: begin
          if (tbl_ack) begin
            bus_done <= 1'b1;
            bus_rdata <= tbl_write ? 32'd0 : table_word;
            state <= BUS_IDLE;
          end
        end
        default: begin
          bus_done <= 1'b1;
          bus_rdata <= top_rdata;
          state <= BUS_IDLE;
        end
      endcase
    end
  end

endmodule
