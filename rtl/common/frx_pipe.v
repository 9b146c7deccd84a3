module frx_pipe #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage [0:STAGES-1];

  integer index;

  always @(posedge clk) begin
    stage[0] <= d;
    for (index = 1; index < STAGES; index = index + 1) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
