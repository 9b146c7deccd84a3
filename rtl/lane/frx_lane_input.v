module frx_lane_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [17:0] phy_char,
  input  wire        phy_valid,
  input  wire        force_unlock,
  output reg         in_valid,
  output reg  [15:0] in_data,
  output reg         in_marker,
  output reg         in_sr,
  output reg  [1:0]  in_block,
  output reg  [8:0]  in_char,
  output reg         in_locked,
  output reg         ev_invalid,
  output reg         ev_marker_miss,
  output reg         ev_marker_extra,
  output reg         ev_hole,
  output reg         ev_lock_lost
);

  localparam SEARCH = 2'd0;
  localparam VERIFY = 2'd1;
  localparam LOCKED = 2'd2;

  localparam [15:0] CODE_SSB = 16'hF00F;
  localparam [15:0] CODE_SR  = 16'h0FF0;

  // input register
  reg [17:0] char_reg;
  reg        valid_reg;

  always @(posedge clk) begin
    char_reg <= phy_char;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= phy_valid;
    end
  end

  // character classes
  wire is_data    = char_reg[17:16] == 2'b01;
  wire is_control = char_reg[17:16] == 2'b10;
  wire is_ssb     = is_control & (char_reg[15:0] == CODE_SSB);
  wire is_sr      = is_control & (char_reg[15:0] == CODE_SR);
  wire is_marker  = is_ssb | is_sr;

  // lock state and position
  reg [1:0] state;
  reg       at_marker;
  reg [1:0] block;
  reg [8:0] char_index;
  reg [1:0] next_super_block;
  reg [1:0] miss_count;
  reg       sr_missed;
  reg [5:0] hole_count;

  wire verify  = state == VERIFY;
  wire locked  = state == LOCKED;
  wire counted = verify | locked;

  wire take_sr     = (state == SEARCH) & valid_reg & is_sr;
  wire take_char   = counted & valid_reg;
  wire take_marker = take_char & at_marker;
  wire take_data   = take_char & ~at_marker;
  wire last_char   = char_index == 9'd509;
  wire last_block  = block == 2'd3;

  wire expect_sr    = next_super_block == 2'd0;
  wire marker_hit   = expect_sr ? is_sr : is_ssb;
  // An SR where SSB is due, after an SR position that held no SR, means the lane
  // locked in the wrong group phase, so it takes its phase from this SR.
  wire rephase      = locked & take_marker & ~expect_sr & is_sr & sr_missed;
  wire marker_miss  = locked & take_marker & ~marker_hit & ~rephase;
  wire miss_limit   = marker_miss & (miss_count == 2'd2);
  wire hole         = locked & ~valid_reg;
  wire hole_limit   = hole & (hole_count == 6'd32);
  wire verify_ssb   = verify & take_marker & is_ssb;
  wire verify_sr    = verify & take_marker & is_sr;
  wire verify_fail  = verify & take_marker & ~is_marker;
  wire lose_lock    = locked & (force_unlock | miss_limit | hole_limit);

  reg [1:0] state_next;

  always @(*) begin
    state_next = state;
    if (take_sr) begin
      state_next = VERIFY;
    end
    if (verify_ssb) begin
      state_next = LOCKED;
    end
    if (verify_fail) begin
      state_next = SEARCH;
    end
    if (lose_lock) begin
      state_next = SEARCH;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
    end else begin
      state <= state_next;
    end
  end

  // position counters
  always @(posedge clk) begin
    if (!rst_n) begin
      at_marker <= 1'b0;
      block <= 2'd0;
      char_index <= 9'd0;
      next_super_block <= 2'd0;
    end else if (take_sr | take_marker) begin
      at_marker <= 1'b0;
      block <= 2'd0;
      char_index <= 9'd0;
      if (take_sr | verify_sr | rephase) begin
        next_super_block <= 2'd1;
      end else begin
        next_super_block <= next_super_block + 2'd1;
      end
    end else if (take_data) begin
      if (last_char) begin
        char_index <= 9'd0;
        block <= block + 2'd1;
        at_marker <= last_block;
      end else begin
        char_index <= char_index + 9'd1;
      end
    end
  end

  // miss and hole counts
  always @(posedge clk) begin
    if (!rst_n) begin
      miss_count <= 2'd0;
    end else if (~locked) begin
      miss_count <= 2'd0;
    end else if (take_marker) begin
      if (marker_hit | rephase) begin
        miss_count <= 2'd0;
      end else begin
        miss_count <= miss_count + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sr_missed <= 1'b0;
    end else if (~locked) begin
      sr_missed <= 1'b0;
    end else if (take_marker & expect_sr) begin
      sr_missed <= ~is_sr;
    end else if (rephase) begin
      sr_missed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hole_count <= 6'd0;
    end else if (~locked | take_marker) begin
      hole_count <= 6'd0;
    end else if (hole) begin
      hole_count <= hole_count + 6'd1;
    end
  end

  // output register
  always @(posedge clk) begin
    in_data <= char_reg[15:0];
    in_block <= block;
    in_char <= char_index;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_marker <= 1'b0;
      in_sr <= 1'b0;
      in_locked <= 1'b0;
      ev_invalid <= 1'b0;
      ev_marker_miss <= 1'b0;
      ev_marker_extra <= 1'b0;
      ev_hole <= 1'b0;
      ev_lock_lost <= 1'b0;
    end else begin
      in_valid <= take_sr | take_char;
      in_marker <= take_sr | take_marker;
      in_sr <= take_sr | verify_sr | rephase | (locked & take_marker & expect_sr);
      in_locked <= state_next == LOCKED;
      ev_invalid <= locked & take_data & ~is_data & ~is_marker;
      ev_marker_miss <= marker_miss;
      ev_marker_extra <= locked & take_data & is_marker;
      ev_hole <= hole;
      ev_lock_lost <= lose_lock;
    end
  end

endmodule
