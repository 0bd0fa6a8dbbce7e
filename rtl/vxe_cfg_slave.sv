// AXI4-Lite slave and top registers on clk_cfg.
// The slave takes one transaction at a time, answers top registers and
// errors itself, and hands each lane access to the clk_core side by flipping
// request_toggle while the request fields are held. The access completes
// when response_toggle matches again, or with SLVERR if the core domain goes
// into reset first.
module vxe_cfg_slave
  import vxe_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [15:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,

  // to and from the clk_core side
  output logic        cfg_active,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        core_active,
  input  logic        frame_toggle
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic reset_n;

  always_ff @(posedge clk_cfg)
    reset_n <= rst_n;

  assign cfg_active = reset_n;

  // address regions by bits [15:12]
  function automatic logic lane_region(input logic [3:0] region);
    return region >= 4'h1 && region <= 4'h8;
  endfunction

  function automatic logic broadcast_region(input logic [3:0] region);
    return region == 4'hF;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    EXECUTE,
    WAIT_LANE,
    RESPOND
  } state_t;

  state_t state;
  logic   strobe_full;
  logic   write_waiting;
  logic   read_waiting;

  // lane accesses wait while the core domain is in reset
  assign write_waiting = cfg_awvalid && cfg_wvalid
    && (core_active || !(lane_region(cfg_awaddr[15:12]) || broadcast_region(cfg_awaddr[15:12])));
  assign read_waiting = cfg_arvalid && (core_active || !lane_region(cfg_araddr[15:12]));

  // frame-done events from the collector
  logic        frame_seen;
  logic        frame_event;
  logic [15:0] frame_count;

  assign frame_event = core_active && frame_toggle != frame_seen;

  always_ff @(posedge clk_cfg) begin
    if (!core_active) begin
      frame_seen <= frame_toggle;
      frame_count <= '0;
    end else begin
      frame_seen <= frame_toggle;
      frame_count <= frame_count + 16'(frame_event);
    end
  end

  // decode of the held access
  logic       top_access;
  logic       lane_access;
  logic [9:0] word;
  logic       irq_status;
  logic       irq_enable;
  logic       top_write;
  logic [31:0] top_rdata;

  assign top_access = request_addr[15:12] == 4'h0;
  assign lane_access = lane_region(request_addr[15:12])
    || (request_write && broadcast_region(request_addr[15:12]));
  assign word = request_addr[11:2];
  assign top_write = state == EXECUTE && request_write && strobe_full && top_access;

  always_comb begin
    case ({word, 2'b00})
      12'(TOP_ID):          top_rdata = ID_VALUE;
      12'(TOP_PARAMS):      top_rdata = {20'd0, 4'(LANES), 5'd0, 3'(LINEAR_COLUMNS)};
      12'(TOP_IRQ_STATUS):  top_rdata = {31'd0, irq_status};
      12'(TOP_IRQ_ENABLE):  top_rdata = {31'd0, irq_enable};
      12'(TOP_FRAME_COUNT): top_rdata = {16'd0, frame_count};
      12'(TOP_CORE_STATUS): top_rdata = {31'd0, !core_active};
      default:              top_rdata = '0;
    endcase
  end

  // transaction
  always_ff @(posedge clk_cfg) begin
    if (!reset_n) begin
      state <= IDLE;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_waiting) begin
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            request_write <= 1'b1;
            state <= TAKE;
          end else if (read_waiting) begin
            cfg_arready <= 1'b1;
            request_write <= 1'b0;
            state <= TAKE;
          end
        end
        TAKE: begin
          cfg_awready <= 1'b0;
          cfg_wready <= 1'b0;
          cfg_arready <= 1'b0;
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (lane_access && (strobe_full || !request_write) && core_active) begin
            request_toggle <= !request_toggle;
            state <= WAIT_LANE;
          end else begin
            cfg_bvalid <= request_write;
            cfg_rvalid <= !request_write;
            state <= RESPOND;
          end
        end
        WAIT_LANE: begin
          if (!core_active || response_toggle == request_toggle) begin
            cfg_bvalid <= request_write;
            cfg_rvalid <= !request_write;
            state <= RESPOND;
          end
        end
        default: begin
          if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held request fields
  always_ff @(posedge clk_cfg) begin
    if (state == TAKE) begin
      request_addr <= request_write ? cfg_awaddr[15:2] : cfg_araddr[15:2];
      request_wdata <= cfg_wdata;
      strobe_full <= cfg_wstrb == 4'hF;
    end
  end

  // response code and read data
  always_ff @(posedge clk_cfg) begin
    if (state == EXECUTE) begin
      cfg_rdata <= '0;
      if (request_write && !strobe_full)
        cfg_bresp <= RESP_SLVERR;
      else if (top_access)
        cfg_bresp <= RESP_OKAY;
      else
        cfg_bresp <= RESP_SLVERR;
      if (top_access && !request_write)
        cfg_rdata <= top_rdata;
    end else if (state == WAIT_LANE) begin
      cfg_bresp <= core_active ? RESP_OKAY : RESP_SLVERR;
      cfg_rdata <= (core_active && !request_write) ? response_rdata : '0;
    end
  end

  assign cfg_rresp = cfg_bresp;

  // interrupt
  always_ff @(posedge clk_cfg) begin
    if (!reset_n) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      cfg_irq <= 1'b0;
    end else begin
      if (frame_event)
        irq_status <= 1'b1;
      else if (top_write && {word, 2'b00} == 12'(TOP_IRQ_STATUS) && request_wdata[0])
        irq_status <= 1'b0;
      if (top_write && {word, 2'b00} == 12'(TOP_IRQ_ENABLE))
        irq_enable <= request_wdata[0];
      cfg_irq <= irq_status & irq_enable;
    end
  end

endmodule
