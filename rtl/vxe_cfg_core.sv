// Lane access engine on clk_core.
// A flip of request_toggle against its copy starts a lane access, which is
// sent down the station chain as a one-cycle request. A read ends with the
// first response from the chain, a write after a fixed count that covers the
// chain and the lane's own write latency. The result is held and
// response_toggle is set equal to the request toggle for the clk_cfg side.
module vxe_cfg_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  // from and to the clk_cfg side
  input  logic        cfg_active,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic [31:0] response_rdata,
  output logic        core_active,

  // request to stations 1 and 2
  output logic        request_valid,
  output logic        request_write_out,
  output logic        request_broadcast,
  output logic [2:0]  request_lane,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata_out,

  // read responses from stations 1 and 2
  input  logic [1:0]        response_valid,
  input  logic [1:0][31:0]  response_data
);

  // Two station stages reach the far lanes, and a lane write takes effect
  // by the second cycle after its request, so the write is done four cycles
  // after request_valid. The count stops one early because response_toggle
  // is itself a register.
  localparam logic [1:0] WRITE_WAIT = 2'd3;

  logic reset_n;

  always_ff @(posedge clk_core)
    reset_n <= rst_n;

  assign core_active = reset_n;

  logic       request_seen;
  logic       busy;
  logic       busy_write;
  logic [1:0] wait_count;
  logic       start;
  logic       done;

  assign start = cfg_active && !busy && request_toggle != request_seen;
  assign done = busy && (busy_write ? wait_count == 2'd0 : |response_valid);

  // While either domain is in reset the toggles are tracked, so that no
  // request is replayed and no stale response is seen afterwards.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      request_seen <= request_toggle;
      response_toggle <= request_toggle;
      busy <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= start;
      if (start || !cfg_active)
        request_seen <= request_toggle;
      if (!cfg_active)
        response_toggle <= request_toggle;
      else if (done)
        response_toggle <= request_seen;
      if (start)
        busy <= 1'b1;
      else if (done)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      busy_write <= request_write;
      wait_count <= WRITE_WAIT;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // request fields for the chain
  logic request_clk;

  vxe_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_out <= request_write;
    request_broadcast <= request_addr[15:12] == 4'hF;
    request_lane <= 3'(request_addr[15:12] - 4'h1);
    request_word <= request_addr[11:2];
    request_wdata_out <= request_wdata;
  end

  // held read data
  always_ff @(posedge clk_core) begin
    if (done && !busy_write)
      response_rdata <= response_data[0] | response_data[1];
  end

endmodule
