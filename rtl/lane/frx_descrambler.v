module frx_descrambler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [15:0] in_data,
  input  wire        in_marker,
  input  wire        in_sr,
  input  wire [1:0]  in_block,
  input  wire [8:0]  in_char,
  input  wire        in_locked,
  output reg         ds_valid,
  output reg  [15:0] ds_data,
  output reg  [1:0]  ds_block,
  output reg  [8:0]  ds_char,
  output reg         ds_marker,
  output reg         ds_locked
);

  localparam [15:0] SEED = 16'hFFFF;

  // Bit i after 16 steps is the XOR of the state bits set in advance_row(i).
  // Each bit is then one flat XOR tree instead of 16 chained steps.
  function [15:0] advance_row;
    input integer row;
    integer column;
    integer step;
    reg [15:0] unit;
    begin
      for (column = 0; column < 16; column = column + 1) begin
        unit = 16'd1 << column;
        for (step = 0; step < 16; step = step + 1) begin
          unit = {unit[14:0], unit[15] ^ unit[4] ^ unit[3] ^ unit[2]};
        end
        advance_row[column] = |(unit & (16'd1 << row));
      end
    end
  endfunction

  reg  [15:0] state;
  wire [15:0] state_advanced;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_advance
      localparam [15:0] ROW = advance_row(bit_index);
      assign state_advanced[bit_index] = ^(state & ROW);
    end
  endgenerate

  // scrambler state
  wire data_position = in_valid & ~in_marker;

  always @(posedge clk) begin
    if (in_valid & in_sr) begin
      state <= SEED;
    end else if (data_position) begin
      state <= state_advanced;
    end
  end

  // output register
  always @(posedge clk) begin
    ds_data <= in_data ^ state;
    ds_block <= in_block;
    ds_char <= in_char;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
      ds_marker <= 1'b0;
      ds_locked <= 1'b0;
    end else begin
      ds_valid <= data_position & in_locked;
      ds_marker <= in_valid & in_marker & in_locked;
      ds_locked <= in_locked;
    end
  end

endmodule
