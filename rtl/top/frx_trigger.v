module frx_trigger (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] trig_select,
  input  wire [15:1] events,
  output reg  [7:0]  trig_out
);

  // select 0 is the constant low event
  wire [15:0] choices = {events, 1'b0};

  integer output_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      trig_out <= 8'd0;
    end else begin
      for (output_index = 0; output_index < 8; output_index = output_index + 1) begin
        trig_out[output_index] <= choices[trig_select[4*output_index +: 4]];
      end
    end
  end

endmodule
