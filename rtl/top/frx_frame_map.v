module frx_frame_map (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [1:0]   tile_w,
  input  wire [2:0]   tile_h,
  input  wire [7:0]   map_pitch,
  input  wire         map_clear,

  input  wire         res_valid,
  input  wire [15:4]  res_x,
  input  wire [15:0]  res_y,
  input  wire [1:0]   res_mismatch,
  input  wire         res_reaim,
  input  wire         res_active,

  input  wire         map_req,
  input  wire [9:0]   map_index,
  output reg          map_ack,
  output reg  [63:0]  map_rdata,
  output reg          map_clearing,
  output reg          map_overrun
);

  function [63:0] saturating_add;
    input [63:0] left;
    input [63:0] right;
    integer tile;
    reg [8:0] total;
    begin
      for (tile = 0; tile < 8; tile = tile + 1) begin
        total = {1'b0, left[8*tile +: 8]} + {1'b0, right[8*tile +: 8]};
        saturating_add[8*tile +: 8] = total[8] ? 8'hff : total[7:0];
      end
    end
  endfunction

  // clear sweep
  reg  [7:0] clear_row;
  wire       flush = ~rst_n | map_clear;

  always @(posedge clk) begin
    if (flush) begin
      map_clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (map_clearing) begin
      clear_row <= clear_row + 8'd1;
      if (&clear_row) begin
        map_clearing <= 1'b0;
      end
    end
  end

  // tile position
  reg        active_before;
  reg        hit_tile;
  reg        leave_tile;
  reg [1:0]  count_tile;
  reg [11:0] tile_x;
  reg [15:0] tile_y;
  reg [7:0]  tile_pitch;

  always @(posedge clk) begin
    if (flush) begin
      active_before <= 1'b0;
      hit_tile <= 1'b0;
      leave_tile <= 1'b0;
    end else begin
      active_before <= res_active;
      hit_tile <= res_valid & (|res_mismatch) & ~map_clearing;
      leave_tile <= res_reaim | (active_before & ~res_active);
    end
  end

  always @(posedge clk) begin
    count_tile <= {1'b0, res_mismatch[1]} + {1'b0, res_mismatch[0]};
    tile_x <= res_x >> tile_w;
    tile_y <= res_y >> tile_h;
    tile_pitch <= map_pitch;
  end

  // row products, split on the pitch nibbles
  reg        hit_product;
  reg        leave_product;
  reg [1:0]  count_product;
  reg [8:0]  word_x;
  reg [2:0]  byte_product;
  reg        beyond_rows;
  reg [13:0] product_low;
  reg [13:0] product_high;

  always @(posedge clk) begin
    if (flush) begin
      hit_product <= 1'b0;
      leave_product <= 1'b0;
    end else begin
      hit_product <= hit_tile;
      leave_product <= leave_tile;
    end
  end

  always @(posedge clk) begin
    count_product <= count_tile;
    word_x <= tile_x[11:3];
    byte_product <= tile_x[2:0];
    beyond_rows <= (tile_y[15:10] != 6'd0) & (tile_pitch != 8'd0);
    product_low <= tile_y[9:0] * tile_pitch[3:0];
    product_high <= tile_y[9:0] * tile_pitch[7:4];
  end

  // word index
  wire [18:0] word_sum = {5'd0, product_low} + {1'b0, product_high, 4'd0} + {10'd0, word_x};

  reg        hit_word;
  reg        leave_word;
  reg [1:0]  count_word;
  reg [2:0]  byte_word;
  reg [9:0]  word;

  always @(posedge clk) begin
    if (flush) begin
      hit_word <= 1'b0;
      leave_word <= 1'b0;
    end else begin
      hit_word <= hit_product & ~beyond_rows & (word_sum[18:10] == 9'd0);
      leave_word <= leave_product;
    end
  end

  always @(posedge clk) begin
    count_word <= count_product;
    byte_word <= byte_product;
    word <= word_sum[9:0];
  end

  // coalescing register
  reg        current_valid;
  reg [9:0]  current_index;
  reg [63:0] current_counts;

  wire        same_word = current_valid & (current_index == word);
  wire        leave = leave_word | (hit_word & ~same_word);
  wire        evict = current_valid & leave;
  wire [63:0] word_increment = {62'd0, count_word} << {byte_word, 3'd0};
  wire        current_clk;

  always @(posedge clk) begin
    if (flush) begin
      current_valid <= 1'b0;
    end else if (hit_word) begin
      current_valid <= 1'b1;
    end else if (leave_word) begin
      current_valid <= 1'b0;
    end
  end

  frx_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (hit_word),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always @(posedge current_clk) begin
    current_index <= word;
    if (leave || !current_valid) begin
      current_counts <= word_increment;
    end else begin
      current_counts <= saturating_add(current_counts, word_increment);
    end
  end

  // read port request
  // A read waits two cycles so that every mismatch that was at res_* before
  // the request has reached the coalescing register when it is forwarded.
  reg       read_waiting;
  reg [1:0] read_delay;
  reg [9:0] read_index;
  reg       read_issued;
  reg       read_summed;

  wire [3:0] bank_busy;
  wire       read_free = ~bank_busy[read_index[1:0]];
  wire       read_issue = read_waiting & (read_delay == 2'd0) & read_free;

  always @(posedge clk) begin
    if (map_req) begin
      read_index <= map_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_delay <= 2'd0;
      read_issued <= 1'b0;
      read_summed <= 1'b0;
      map_ack <= 1'b0;
    end else begin
      if (map_req) begin
        read_waiting <= 1'b1;
        read_delay <= 2'd1;
      end else if (read_issue) begin
        read_waiting <= 1'b0;
      end else if (read_delay != 2'd0) begin
        read_delay <= read_delay - 2'd1;
      end
      read_issued <= read_issue;
      read_summed <= read_issued;
      map_ack <= read_summed;
    end
  end

  // write-back engines, one per bank
  localparam [1:0] ENGINE_IDLE  = 2'd0;
  localparam [1:0] ENGINE_READ  = 2'd1;
  localparam [1:0] ENGINE_ADD   = 2'd2;
  localparam [1:0] ENGINE_WRITE = 2'd3;

  wire [255:0] bank_rdata;
  wire [255:0] engine_sums;
  wire [255:0] engine_pending;
  wire [3:0]   engine_writing;
  wire [3:0]   engine_match;
  wire [3:0]   engine_overrun;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reg  [1:0]  state;
      reg  [9:0]  index;
      reg  [63:0] delta;
      reg  [63:0] sum;
      reg         from_sum;

      wire [63:0] rdata;
      wire        offered = evict & (current_index[1:0] == bank);
      wire        merge = offered & (state != ENGINE_IDLE) & (index == current_index);
      wire        start = offered & (state == ENGINE_IDLE);
      wire [63:0] merged = saturating_add(delta, current_counts);
      wire [63:0] base = from_sum ? sum : rdata;
      wire        data_clk;

      assign engine_overrun[bank] = offered & ~merge & ~start;

      always @(posedge clk) begin
        if (flush) begin
          state <= ENGINE_IDLE;
          from_sum <= 1'b0;
        end else begin
          case (state)
            ENGINE_IDLE: begin
              if (start) begin
                state <= ENGINE_READ;
              end
              from_sum <= 1'b0;
            end
            ENGINE_READ: begin
              state <= ENGINE_ADD;
            end
            ENGINE_ADD: begin
              state <= ENGINE_WRITE;
            end
            default: begin
              // counts merged during the add or the write go round again
              // from the sum just written, without a second read
              if (merge || delta != 64'd0) begin
                state <= ENGINE_ADD;
                from_sum <= 1'b1;
              end else begin
                state <= ENGINE_IDLE;
                from_sum <= 1'b0;
              end
            end
          endcase
        end
      end

      frx_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (start | (state != ENGINE_IDLE)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (data_clk)
      );

      always @(posedge data_clk) begin
        if (start) begin
          index <= current_index;
          delta <= current_counts;
        end else if (state == ENGINE_ADD) begin
          sum <= saturating_add(base, delta);
          delta <= merge ? current_counts : 64'd0;
        end else if (merge) begin
          delta <= merged;
        end
      end

      frx_sram_256x64 u_bank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (map_clearing | state[0] | (read_issue & (read_index[1:0] == bank))),
        .we      (map_clearing | (state == ENGINE_WRITE)),
        .addr    (map_clearing ? clear_row : (state[0] ? index[9:2] : read_index[9:2])),
        .wdata   (map_clearing ? 64'd0 : sum),
        .rdata   (rdata)
      );

      assign bank_busy[bank] = state[0] | map_clearing;
      assign bank_rdata[64*bank +: 64] = rdata;
      assign engine_sums[64*bank +: 64] = sum;
      assign engine_pending[64*bank +: 64] = delta;
      assign engine_writing[bank] = state == ENGINE_WRITE;
      assign engine_match[bank] = (state == ENGINE_READ || state == ENGINE_WRITE) && (index == read_index);
    end
  endgenerate

  always @(posedge clk) begin
    if (flush) begin
      map_overrun <= 1'b0;
    end else begin
      map_overrun <= |engine_overrun;
    end
  end

  // read forwarding
  // The macro read of the cycle before is combined with whatever is not yet
  // in the bank: the sum the engine is writing, the engine's own pending
  // counts and the coalescing register.
  wire [1:0]  read_bank = read_index[1:0];
  wire [63:0] read_stored = bank_rdata[64*read_bank +: 64];
  wire [63:0] read_sum = engine_sums[64*read_bank +: 64];
  wire [63:0] read_delta = engine_pending[64*read_bank +: 64];
  wire        read_engine = engine_match[read_bank];
  wire        read_current = current_valid & (current_index == read_index);

  reg [63:0] read_base;
  reg [63:0] read_pending;

  always @(posedge clk) begin
    if (read_issued) begin
      read_base <= (read_engine & engine_writing[read_bank]) ? read_sum : read_stored;
      read_pending <= saturating_add(read_engine ? read_delta : 64'd0, read_current ? current_counts : 64'd0);
    end
  end

  always @(posedge clk) begin
    if (read_summed) begin
      map_rdata <= saturating_add(read_base, read_pending);
    end
  end

endmodule
