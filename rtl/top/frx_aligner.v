module frx_aligner (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        align_enable,

  // lane n on bits 16n+15:16n of the data buses and on bit n of the others
  input  wire [63:0] lane_data,
  input  wire [3:0]  lane_valid,
  input  wire [3:0]  lane_sb_start,
  input  wire [3:0]  lane_fault,
  input  wire [3:0]  lane_sb_seen,
  input  wire [3:0]  lane_locked,
  input  wire [3:0]  lane_block_done,
  output wire [3:0]  align_read,
  output wire [3:0]  align_clear,

  output reg         al_valid,
  output reg  [63:0] al_data,
  output reg         al_sb_start,
  output reg         al_fault,

  output wire        aligned,
  output reg         ev_aligned,
  output reg         ev_align_lost,
  output reg         ev_lockstep,
  output wire [3:0]  lanes_locked
);

  localparam STATE_IDLE    = 2'd0;
  localparam STATE_SEARCH  = 2'd1;
  localparam STATE_ALIGNED = 2'd2;

  localparam BLOCK_WORDS  = 9'd502;
  // A pulse that a lane sent before its buffer saw the clear is at the pipe
  // outputs by six cycles after clear_source, and one sent after it from eight.
  localparam IGNORE_TIME  = 3'd6;
  localparam SKEW_WINDOW  = 9'd256;

  reg        read_source;
  reg        clear_source;

  wire [63:0] piped_data;
  wire [3:0]  piped_valid;
  wire [3:0]  piped_sb_start;
  wire [3:0]  piped_fault;
  wire [3:0]  piped_sb_seen;
  wire [3:0]  piped_block_done;

  // lane pipes
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
      frx_pipe #(
        .WIDTH  (22),
        .STAGES (2)
      ) u_from_lane (
        .clk (clk),
        .d   ({lane_data[16*lane +: 16], lane_valid[lane], lane_sb_start[lane], lane_fault[lane],
               lane_sb_seen[lane], lane_locked[lane], lane_block_done[lane]}),
        .q   ({piped_data[16*lane +: 16], piped_valid[lane], piped_sb_start[lane], piped_fault[lane],
               piped_sb_seen[lane], lanes_locked[lane], piped_block_done[lane]})
      );

      frx_pipe #(
        .WIDTH  (2),
        .STAGES (2)
      ) u_to_lane (
        .clk (clk),
        .d   ({read_source, clear_source}),
        .q   ({align_read[lane], align_clear[lane]})
      );
    end
  endgenerate

  reg [1:0] state;
  reg [2:0] ignore_count;
  reg [3:0] seen;
  reg [8:0] window_count;
  reg [8:0] read_count;
  reg [2:0] credit [0:3];

  assign aligned = (state == STATE_ALIGNED);

  wire run = align_enable & (&lanes_locked);

  // pulses sent before the lanes saw the last clear are dropped
  wire       listening = ~clear_source & (ignore_count == 3'd0);
  wire [3:0] seen_in   = piped_sb_seen & {4{listening}};
  wire [3:0] done_in   = piped_block_done & {4{listening}};

  wire window_open    = |seen;
  wire window_expired = (window_count == SKEW_WINDOW);
  wire all_seen       = &(seen | seen_in);

  // lockstep check
  wire any_valid      = |piped_valid;
  wire all_valid      = &piped_valid;
  wire sb_start_split = (|piped_sb_start) & ~(&piped_sb_start);
  wire lockstep_error = aligned & any_valid & (~all_valid | sb_start_split);

  // credits
  wire [3:0] has_credit;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_credit_flag
      assign has_credit[lane] = (credit[lane] != 3'd0) | done_in[lane];
    end
  endgenerate

  wire block_end   = read_source & (read_count == BLOCK_WORDS - 9'd1);
  wire stay        = aligned & run & ~lockstep_error;
  wire block_start = stay & (&has_credit) & (~read_source | block_end);

  // state
  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      clear_source  <= 1'b0;
      ignore_count  <= 3'd0;
      seen          <= 4'd0;
      window_count  <= 9'd0;
      ev_aligned    <= 1'b0;
      ev_align_lost <= 1'b0;
      ev_lockstep   <= 1'b0;
    end else begin
      clear_source  <= 1'b0;
      ev_aligned    <= 1'b0;
      ev_align_lost <= aligned & ~stay;
      ev_lockstep   <= lockstep_error;

      if (clear_source) begin
        ignore_count <= IGNORE_TIME;
      end else if (ignore_count != 3'd0) begin
        ignore_count <= ignore_count - 3'd1;
      end

      case (state)
        STATE_IDLE: begin
          seen         <= 4'd0;
          window_count <= 9'd0;
          if (run) begin
            state        <= STATE_SEARCH;
            clear_source <= 1'b1;
          end
        end

        STATE_SEARCH: begin
          if (!run) begin
            state <= STATE_IDLE;
          end else if (window_expired) begin
            // retry at once, the next super-block then starts after the clear on every lane
            clear_source <= 1'b1;
            seen         <= 4'd0;
            window_count <= 9'd0;
          end else if (all_seen) begin
            state      <= STATE_ALIGNED;
            ev_aligned <= 1'b1;
          end else begin
            seen <= seen | seen_in;
            if (window_open) begin
              window_count <= window_count + 9'd1;
            end
          end
        end

        default: begin
          seen         <= 4'd0;
          window_count <= 9'd0;
          if (!stay) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // decode credits
  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 4; index = index + 1) begin
        credit[index] <= 3'd0;
      end
    end else begin
      for (index = 0; index < 4; index = index + 1) begin
        if (clear_source || state == STATE_IDLE) begin
          credit[index] <= 3'd0;
        end else begin
          credit[index] <= credit[index] + {2'd0, done_in[index]} - {2'd0, block_start};
        end
      end
    end
  end

  // block read
  always @(posedge clk) begin
    if (!rst_n) begin
      read_source <= 1'b0;
      read_count  <= 9'd0;
    end else begin
      read_source <= block_start | (stay & read_source & ~block_end);
      if (block_start) begin
        read_count <= 9'd0;
      end else if (read_source) begin
        read_count <= read_count + 9'd1;
      end
    end
  end

  // aligned word
  wire word_valid = aligned & all_valid & ~lockstep_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      al_valid    <= 1'b0;
      al_sb_start <= 1'b0;
      al_fault    <= 1'b0;
    end else begin
      al_valid    <= word_valid;
      al_sb_start <= word_valid & piped_sb_start[0];
      al_fault    <= word_valid & (|piped_fault);
    end
  end

  wire word_clk;

  frx_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk) begin
    al_data <= piped_data;
  end

endmodule
