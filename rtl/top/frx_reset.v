module frx_reset (
  input  wire       clk_char,
  input  wire       rst_char_n,
  input  wire       pclk,
  input  wire       preset_n,
  output wire       rst_n,
  output wire [3:0] lane_rst_n,
  output reg        char_ready,
  output wire       apb_rst_n
);

  // The clear sweeps of the lanes and the frame map take 256 cycles from reset.
  // char_ready waits 16 cycles more to cover the lane's own reset register.
  localparam [8:0] CLEAR_CYCLES = 9'd272;

  wire char_rst_sync;

  frx_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_char_sync (
    .clk (clk_char),
    .d   (rst_char_n),
    .q   (char_rst_sync)
  );

  // distribution, equal depth to the top units and to every lane
  frx_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_top_pipe (
    .clk (clk_char),
    .d   (char_rst_sync),
    .q   (rst_n)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      frx_pipe #(
        .WIDTH  (1),
        .STAGES (2)
      ) u_lane_pipe (
        .clk (clk_char),
        .d   (char_rst_sync),
        .q   (lane_rst_n[lane])
      );
    end
  endgenerate

  // clear sweep window
  reg [8:0] clear_count;

  always @(posedge clk_char) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
      char_ready <= 1'b0;
    end else if (clear_count == CLEAR_CYCLES - 9'd1) begin
      char_ready <= 1'b1;
    end else begin
      clear_count <= clear_count + 9'd1;
    end
  end

  frx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_apb_sync (
    .clk (pclk),
    .d   (preset_n),
    .q   (apb_rst_n)
  );

endmodule
