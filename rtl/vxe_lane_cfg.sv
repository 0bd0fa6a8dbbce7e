// Lane configuration port, grid and status registers
module vxe_lane_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane configuration port
  input  logic        cf_valid,
  input  logic        cf_write,
  input  logic [9:0]  cf_addr,
  input  logic [31:0] cf_wdata,
  output logic        cf_rvalid,
  output logic [31:0] cf_rdata,

  // linear unit registers
  output logic        linear_we,
  output logic [5:0]  linear_addr,
  output logic [31:0] linear_wdata,
  output logic [5:0]  linear_raddr,
  input  logic [31:0] linear_rdata,

  // active grid and feature shifts
  output logic [15:0] grid_origin_x,
  output logic [15:0] grid_origin_y,
  output logic [15:0] grid_origin_z,
  output logic [3:0]  grid_shift_x,
  output logic [3:0]  grid_shift_y,
  output logic [3:0]  grid_shift_z,
  output logic [31:0] feature_shift,

  // status events
  input  logic        busy,
  input  logic        drop,
  input  logic        tile_done
);

  import vxe_pkg::*;

  // port registers
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    request_valid <= cf_valid;
    request_write <= cf_write;
    request_addr <= cf_addr;
    request_wdata <= cf_wdata;
  end

  // A request that arrived with the port reset low is dropped here, because
  // the internal reset is the port reset one cycle later.
  logic write;
  logic read;
  logic linear_word;

  assign write = rst_n & request_valid & request_write;
  assign read = request_valid & ~request_write;
  assign linear_word = request_addr[9:6] == 4'd0;

  assign linear_we = write & linear_word;
  assign linear_addr = request_addr[5:0];
  assign linear_wdata = request_wdata;
  assign linear_raddr = request_addr[5:0];

  // staged and active grid, feature shifts
  logic [31:0] staged_origin_xy;
  logic [15:0] staged_origin_z;
  logic [11:0] staged_shift;
  logic        origin_xy_clk;
  logic        origin_z_clk;
  logic        shift_clk;
  logic        active_clk;
  logic        feature_shift_clk;

  vxe_clock_gate u_origin_xy_gate (
    .clk         (clk),
    .enable      (write && request_addr == LANE_GRID_ORIGIN_XY),
    .test_enable (scan_en),
    .gated_clk   (origin_xy_clk)
  );

  vxe_clock_gate u_origin_z_gate (
    .clk         (clk),
    .enable      (write && request_addr == LANE_GRID_ORIGIN_Z),
    .test_enable (scan_en),
    .gated_clk   (origin_z_clk)
  );

  vxe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (write && request_addr == LANE_GRID_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  vxe_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (write && request_addr == LANE_GRID_COMMIT),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  vxe_clock_gate u_feature_shift_gate (
    .clk         (clk),
    .enable      (write && request_addr == LANE_FEATURE_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (feature_shift_clk)
  );

  always_ff @(posedge origin_xy_clk)
    staged_origin_xy <= request_wdata;

  always_ff @(posedge origin_z_clk)
    staged_origin_z <= request_wdata[15:0];

  always_ff @(posedge shift_clk)
    staged_shift <= request_wdata[11:0];

  always_ff @(posedge active_clk) begin
    grid_origin_x <= staged_origin_xy[15:0];
    grid_origin_y <= staged_origin_xy[31:16];
    grid_origin_z <= staged_origin_z;
    grid_shift_x <= staged_shift[3:0];
    grid_shift_y <= staged_shift[7:4];
    grid_shift_z <= staged_shift[11:8];
  end

  always_ff @(posedge feature_shift_clk)
    feature_shift <= request_wdata;

  // status and counters
  logic        status_busy;
  logic [15:0] drop_count;
  logic [15:0] tile_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      drop_count <= '0;
      tile_count <= '0;
    end
    else begin
      status_busy <= busy;
      if (drop && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (tile_done)
        tile_count <= tile_count + 16'd1;
    end
  end

  // read-back, own words in the first cycle and the linear unit's in the second
  logic        read_valid;
  logic        read_linear;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_linear <= 1'b0;
    end
    else begin
      read_valid <= read;
      read_linear <= read & linear_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      case (request_addr)
        LANE_GRID_ORIGIN_XY: read_data <= staged_origin_xy;
        LANE_GRID_ORIGIN_Z: read_data <= {16'd0, staged_origin_z};
        LANE_GRID_SHIFT: read_data <= {20'd0, staged_shift};
        LANE_ACTIVE_ORIGIN_XY: read_data <= {grid_origin_y, grid_origin_x};
        LANE_ACTIVE_ORIGIN_Z: read_data <= {16'd0, grid_origin_z};
        LANE_ACTIVE_SHIFT: read_data <= {20'd0, grid_shift_z, grid_shift_y, grid_shift_x};
        LANE_FEATURE_SHIFT: read_data <= feature_shift;
        LANE_STATUS: read_data <= {31'd0, status_busy};
        LANE_DROP_COUNT: read_data <= {16'd0, drop_count};
        LANE_TILE_COUNT: read_data <= {16'd0, tile_count};
        default: read_data <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_rvalid <= 1'b0;
      cf_rdata <= '0;
    end
    else begin
      cf_rvalid <= read_valid;
      if (read_valid && read_linear)
        cf_rdata <= read_data | linear_rdata;
      else if (read_valid)
        cf_rdata <= read_data;
      else
        cf_rdata <= '0;
    end
  end

endmodule
