module frx_capture (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  capture_source,

  input  wire        al_valid,
  input  wire [63:0] al_data,

  input  wire        res_valid,
  input  wire [15:0] res_x,
  input  wire [15:0] res_y,
  input  wire [1:0]  res_mismatch,
  input  wire [29:0] res_diff,

  input  wire        pkt_valid,
  input  wire [63:0] pkt_data,

  output reg  [63:0] cap_data,
  output reg         cap_valid,
  input  wire        cap_ready,
  output reg         drop
);

  localparam [1:0] SOURCE_ALIGNED    = 2'd1;
  localparam [1:0] SOURCE_MISMATCHES = 2'd2;
  localparam [1:0] SOURCE_PACKETS    = 2'd3;

  // record register
  reg        record_valid;
  reg [63:0] record;

  always @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      case (capture_source)
        SOURCE_ALIGNED:    record_valid <= al_valid;
        SOURCE_MISMATCHES: record_valid <= res_valid & (|res_mismatch);
        SOURCE_PACKETS:    record_valid <= pkt_valid;
        default:           record_valid <= 1'b0;
      endcase
    end
  end

  always @(posedge clk) begin
    case (capture_source)
      SOURCE_MISMATCHES: record <= {res_y, res_x, res_mismatch, res_diff};
      SOURCE_PACKETS:    record <= pkt_data;
      default:           record <= al_data;
    endcase
  end

  // fifo
  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  reg  [4:0] fill;
  reg        skid_valid;
  reg [63:0] skid;

  wire        pop = ~skid_valid & (fill != 5'd0);
  wire        push = record_valid & ((fill != 5'd16) | pop);
  wire [63:0] head;
  wire [1023:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      reg  [63:0] value;
      wire        entry_clk;

      frx_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (write_pointer == entry)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= record;
      end

      assign entries[64*entry +: 64] = value;
    end
  endgenerate

  assign head = entries[64*read_pointer +: 64];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      drop <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + {4'd0, push} - {4'd0, pop};
      drop <= record_valid & ~push;
    end
  end

  // output register and skid entry
  // cap_ready only steers these two registers. A word popped while the output
  // is stalled waits in the skid entry, and the fifo pops only when it is empty.
  wire advance = ~cap_valid | cap_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      cap_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      cap_data <= skid_valid ? skid : head;
    end
  end

  always @(posedge clk) begin
    if (!advance && pop) begin
      skid <= head;
    end
  end

endmodule
