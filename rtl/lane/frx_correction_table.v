module frx_correction_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        write_valid,
  input  wire [1:0]  write_tag,
  input  wire [1:0]  write_codeword,
  input  wire [7:0]  write_symbol0,
  input  wire [7:0]  write_value0,
  input  wire        write_found0,
  input  wire [7:0]  write_symbol1,
  input  wire [7:0]  write_value1,
  input  wire        write_found1,
  input  wire        write_uncorrectable,
  input  wire [1:0]  lookup_tag,
  input  wire [8:0]  lookup_char,
  output wire [15:0] lookup_mask,
  output wire        lookup_fault
);

  // entry 4 * tag + codeword: {uncorrectable, found1, value1, symbol1, found0, value0, symbol0}
  wire [34:0] entry [0:15];

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_entry
      localparam integer ENTRY = index;
      localparam [1:0] ENTRY_TAG = ENTRY[3:2];
      localparam [1:0] ENTRY_CODEWORD = ENTRY[1:0];

      wire entry_clk;
      wire selected = write_valid & (write_tag == ENTRY_TAG) & (write_codeword == ENTRY_CODEWORD);

      reg [7:0] symbol0;
      reg [7:0] value0;
      reg [7:0] symbol1;
      reg [7:0] value1;
      reg       found0;
      reg       found1;
      reg       uncorrectable;

      // the gate opens on flush as well, so that the flags can be cleared
      frx_clock_gate u_gate (
        .clk     (clk),
        .enable  (selected | flush),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        symbol0 <= write_symbol0;
        value0 <= write_value0;
        symbol1 <= write_symbol1;
        value1 <= write_value1;
      end

      always @(posedge entry_clk) begin
        if (!rst_n || flush) begin
          found0 <= 1'b0;
          found1 <= 1'b0;
          uncorrectable <= 1'b0;
        end else begin
          found0 <= write_found0;
          found1 <= write_found1;
          uncorrectable <= write_uncorrectable;
        end
      end

      assign entry[index] = {uncorrectable, found1, value1, symbol1, found0, value0, symbol0};
    end
  endgenerate

  // lookup, high byte from codeword 2 * (c % 2) and low byte from the next one
  wire [7:0]  symbol = lookup_char[8:1];
  wire [34:0] high_entry = entry[{lookup_tag, lookup_char[0], 1'b0}];
  wire [34:0] low_entry = entry[{lookup_tag, lookup_char[0], 1'b1}];

  wire high_match0 = high_entry[16] & (high_entry[7:0] == symbol);
  wire high_match1 = high_entry[33] & (high_entry[24:17] == symbol);
  wire low_match0 = low_entry[16] & (low_entry[7:0] == symbol);
  wire low_match1 = low_entry[33] & (low_entry[24:17] == symbol);

  assign lookup_mask[15:8] = ({8{high_match0}} & high_entry[15:8]) | ({8{high_match1}} & high_entry[32:25]);
  assign lookup_mask[7:0] = ({8{low_match0}} & low_entry[15:8]) | ({8{low_match1}} & low_entry[32:25]);
  assign lookup_fault = high_entry[34] | low_entry[34];

endmodule
