module frx_apb_bridge (
  input  wire        pclk,
  input  wire        apb_rst_n,
  input  wire [15:2] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  input  wire        clk_char,
  input  wire        rst_n,
  input  wire        char_ready,
  output reg         bus_req,
  output wire        bus_write,
  output wire [15:2] bus_addr,
  output wire [31:0] bus_wdata,
  input  wire        bus_done,
  input  wire [31:0] bus_rdata,
  input  wire        bus_error
);

  localparam [1:0] APB_IDLE    = 2'd0;
  localparam [1:0] APB_LOAD    = 2'd1;
  localparam [1:0] APB_REQUEST = 2'd2;
  localparam [1:0] APB_RELEASE = 2'd3;

  reg        request;
  reg        acknowledge;
  reg [46:0] transfer;
  reg [32:0] response;

  wire        request_sync;
  wire        acknowledge_sync;
  wire        ready_sync;
  wire        apb_rst_sync;
  wire [46:0] transfer_sync;
  wire [32:0] response_sync;

  // synchronizers into pclk
  frx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  frx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ready_sync (
    .clk (pclk),
    .d   (char_ready),
    .q   (ready_sync)
  );

  frx_sync #(
    .STAGES (2),
    .WIDTH  (33)
  ) u_response_sync (
    .clk (pclk),
    .d   (response),
    .q   (response_sync)
  );

  // synchronizers into clk_char
  frx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_request_sync (
    .clk (clk_char),
    .d   (request),
    .q   (request_sync)
  );

  frx_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_apb_rst_sync (
    .clk (clk_char),
    .d   (apb_rst_n),
    .q   (apb_rst_sync)
  );

  frx_sync #(
    .STAGES (2),
    .WIDTH  (47)
  ) u_transfer_sync (
    .clk (clk_char),
    .d   (transfer),
    .q   (transfer_sync)
  );

  // apb decode
  // Everything from 16'hC040 up is answered here, so unmapped addresses and
  // the bridge status never wait for clk_char or fail while it is in reset.
  wire local_access = (apb_paddr[15:14] == 2'b11) & (apb_paddr[15:6] != 10'h300);
  wire status_read = ({apb_paddr, 2'b00} == 16'hf000) & ~apb_pwrite;
  wire start = apb_psel & ~apb_pready & ~acknowledge_sync;

  reg [1:0] apb_state;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (start && local_access) begin
            apb_pready <= 1'b1;
            apb_prdata <= {31'd0, ready_sync & status_read};
          end else if (start && !ready_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (start) begin
            apb_state <= APB_LOAD;
          end
        end
        APB_LOAD: begin
          request <= 1'b1;
          apb_state <= APB_REQUEST;
        end
        APB_REQUEST: begin
          if (!ready_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            apb_state <= APB_RELEASE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_sync[32];
            apb_prdata <= response_sync[31:0];
            apb_state <= APB_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // The transfer register settles one pclk cycle before request rises, so its
  // synchronizer holds the final value by the time request is seen.
  always @(posedge pclk) begin
    if (apb_state == APB_IDLE && start) begin
      transfer <= {apb_pwrite, apb_paddr, apb_pwdata};
    end
  end

  // clk_char side
  assign bus_write = transfer_sync[46];
  assign bus_addr = transfer_sync[45:32];
  assign bus_wdata = transfer_sync[31:0];

  reg pending;
  reg answered;
  reg finished;

  wire take = request_sync & apb_rst_sync & char_ready & ~pending & ~answered & ~acknowledge;

  // pending follows the register bus alone, so a request is never issued over
  // an access that an APB reset has orphaned
  always @(posedge clk_char) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
      pending <= 1'b0;
    end else begin
      bus_req <= take;
      if (take) begin
        pending <= 1'b1;
      end else if (bus_done) begin
        pending <= 1'b0;
      end
    end
  end

  always @(posedge clk_char) begin
    if (!rst_n || !apb_rst_sync) begin
      answered <= 1'b0;
      finished <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        answered <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        answered <= 1'b0;
      end
      finished <= answered & pending & bus_done;
      if (finished) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the response settles one cycle before acknowledge rises
  always @(posedge clk_char) begin
    if (bus_done) begin
      response <= {bus_error, bus_rdata};
    end
  end

endmodule
