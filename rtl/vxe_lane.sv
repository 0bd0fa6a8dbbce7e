// One voxel encoder lane, from its point FIFO to its record port.
// Ingest fills pair A while scan reads the previous tile from pair B.
// Scatter sorts a closed tile from pair A into pair B once scan is idle and
// then releases pair A to ingest. Each pair has one owner at a time, and the
// lane muxes the pair's ports by owner.
module vxe_lane (
  input  logic         clk_core,
  input  logic         rst_n,

  // points
  input  logic [1:0]   pt_valid,
  input  logic [127:0] pt_data,
  input  logic         pt_tile_end,
  input  logic         pt_frame_end,
  output logic         pt_credit,

  // records
  output logic         rc_valid,
  output logic [255:0] rc_data,
  output logic [28:0]  rc_user,
  output logic         rc_last,
  input  logic         rc_credit,

  // configuration
  input  logic         cf_valid,
  input  logic         cf_write,
  input  logic [9:0]   cf_addr,
  input  logic [31:0]  cf_wdata,
  output logic         cf_rvalid,
  output logic [31:0]  cf_rdata,

  // test
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign scan_out = 4'd0;

  // internal reset
  logic reset_n;

  always_ff @(posedge clk_core)
    reset_n <= rst_n;

  // configuration
  logic        linear_we;
  logic [5:0]  linear_addr;
  logic [31:0] linear_wdata;
  logic [5:0]  linear_raddr;
  logic [31:0] linear_rdata;
  logic [15:0] grid_origin_x;
  logic [15:0] grid_origin_y;
  logic [15:0] grid_origin_z;
  logic [3:0]  grid_shift_x;
  logic [3:0]  grid_shift_y;
  logic [3:0]  grid_shift_z;
  logic [31:0] feature_shift;
  logic        lane_busy;
  logic        drop;
  logic        tile_done;

  vxe_lane_cfg u_cfg (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cf_valid      (cf_valid),
    .cf_write      (cf_write),
    .cf_addr       (cf_addr),
    .cf_wdata      (cf_wdata),
    .cf_rvalid     (cf_rvalid),
    .cf_rdata      (cf_rdata),
    .linear_we     (linear_we),
    .linear_addr   (linear_addr),
    .linear_wdata  (linear_wdata),
    .linear_raddr  (linear_raddr),
    .linear_rdata  (linear_rdata),
    .grid_origin_x (grid_origin_x),
    .grid_origin_y (grid_origin_y),
    .grid_origin_z (grid_origin_z),
    .grid_shift_x  (grid_shift_x),
    .grid_shift_y  (grid_shift_y),
    .grid_shift_z  (grid_shift_z),
    .feature_shift (feature_shift),
    .busy          (lane_busy),
    .drop          (drop),
    .tile_done     (tile_done)
  );

  // point FIFO
  logic        head_valid;
  logic        head_marker;
  logic        head_frame_end;
  logic [63:0] head_point;
  logic        head_read;
  logic        fifo_busy;

  vxe_lane_fifo u_fifo (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_tile_end    (pt_tile_end),
    .pt_frame_end   (pt_frame_end),
    .pt_credit      (pt_credit),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_frame_end (head_frame_end),
    .head_point     (head_point),
    .head_read      (head_read),
    .busy           (fifo_busy)
  );

  // ingest
  logic [1:0]   ingest_a_ce;
  logic [7:0]   ingest_a_addr;
  logic [63:0]  ingest_a_wdata;
  logic         closed_valid;
  logic [9:0]   closed_points;
  logic [15:0]  closed_origin_x;
  logic [15:0]  closed_origin_y;
  logic [15:0]  closed_origin_z;
  logic [3:0]   closed_shift_x;
  logic [3:0]   closed_shift_y;
  logic [3:0]   closed_shift_z;
  logic         closed_frame_end;
  logic [4:0]   closed_frame;
  logic [159:0] closed_histogram_x;
  logic [159:0] closed_histogram_y;
  logic [159:0] closed_histogram_z;
  logic         closed_release;
  logic         ingest_busy;

  vxe_ingest u_ingest (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_marker        (head_marker),
    .head_frame_end     (head_frame_end),
    .head_point         (head_point),
    .head_read          (head_read),
    .grid_origin_x      (grid_origin_x),
    .grid_origin_y      (grid_origin_y),
    .grid_origin_z      (grid_origin_z),
    .grid_shift_x       (grid_shift_x),
    .grid_shift_y       (grid_shift_y),
    .grid_shift_z       (grid_shift_z),
    .a_ce               (ingest_a_ce),
    .a_addr             (ingest_a_addr),
    .a_wdata            (ingest_a_wdata),
    .closed_valid       (closed_valid),
    .closed_points      (closed_points),
    .closed_origin_x    (closed_origin_x),
    .closed_origin_y    (closed_origin_y),
    .closed_origin_z    (closed_origin_z),
    .closed_shift_x     (closed_shift_x),
    .closed_shift_y     (closed_shift_y),
    .closed_shift_z     (closed_shift_z),
    .closed_frame_end   (closed_frame_end),
    .closed_frame       (closed_frame),
    .closed_histogram_x (closed_histogram_x),
    .closed_histogram_y (closed_histogram_y),
    .closed_histogram_z (closed_histogram_z),
    .closed_release     (closed_release),
    .drop               (drop),
    .busy               (ingest_busy)
  );

  // scatter
  logic         scatter_a_owned;
  logic [1:0]   scatter_a_ce;
  logic         scatter_a_we;
  logic [7:0]   scatter_a_addr;
  logic [63:0]  scatter_a_wdata;
  logic         scatter_b_owned;
  logic [1:0]   scatter_b_ce;
  logic         scatter_b_we;
  logic [7:0]   scatter_b_addr;
  logic [63:0]  scatter_b_wdata;
  logic [63:0]  a_rdata0;
  logic [63:0]  a_rdata1;
  logic [63:0]  b_rdata0;
  logic [63:0]  b_rdata1;
  logic         tile_valid;
  logic         tile_ready;
  logic [9:0]   tile_points;
  logic [15:0]  tile_origin_x;
  logic [15:0]  tile_origin_y;
  logic [15:0]  tile_origin_z;
  logic [3:0]   tile_shift_x;
  logic [3:0]   tile_shift_y;
  logic [3:0]   tile_shift_z;
  logic         tile_frame_end;
  logic [4:0]   tile_frame;
  logic         scatter_busy;

  vxe_scatter u_scatter (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .closed_valid       (closed_valid),
    .closed_points      (closed_points),
    .closed_origin_x    (closed_origin_x),
    .closed_origin_y    (closed_origin_y),
    .closed_origin_z    (closed_origin_z),
    .closed_shift_x     (closed_shift_x),
    .closed_shift_y     (closed_shift_y),
    .closed_shift_z     (closed_shift_z),
    .closed_frame_end   (closed_frame_end),
    .closed_frame       (closed_frame),
    .closed_histogram_x (closed_histogram_x),
    .closed_histogram_y (closed_histogram_y),
    .closed_histogram_z (closed_histogram_z),
    .closed_release     (closed_release),
    .a_owned            (scatter_a_owned),
    .a_ce               (scatter_a_ce),
    .a_we               (scatter_a_we),
    .a_addr             (scatter_a_addr),
    .a_wdata            (scatter_a_wdata),
    .a_rdata0           (a_rdata0),
    .a_rdata1           (a_rdata1),
    .b_owned            (scatter_b_owned),
    .b_ce               (scatter_b_ce),
    .b_we               (scatter_b_we),
    .b_addr             (scatter_b_addr),
    .b_wdata            (scatter_b_wdata),
    .b_rdata0           (b_rdata0),
    .b_rdata1           (b_rdata1),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_points        (tile_points),
    .tile_origin_x      (tile_origin_x),
    .tile_origin_y      (tile_origin_y),
    .tile_origin_z      (tile_origin_z),
    .tile_shift_x       (tile_shift_x),
    .tile_shift_y       (tile_shift_y),
    .tile_shift_z       (tile_shift_z),
    .tile_frame_end     (tile_frame_end),
    .tile_frame         (tile_frame),
    .busy               (scatter_busy)
  );

  // pair A: ingest writes, scatter while it owns the pair
  logic [1:0]  a_ce;
  logic        a_we;
  logic [7:0]  a_addr;
  logic [63:0] a_wdata;

  always_comb begin
    if (scatter_a_owned) begin
      a_ce = scatter_a_ce;
      a_we = scatter_a_we;
      a_addr = scatter_a_addr;
      a_wdata = scatter_a_wdata;
    end
    else begin
      a_ce = ingest_a_ce;
      a_we = 1'b1;
      a_addr = ingest_a_addr;
      a_wdata = ingest_a_wdata;
    end
  end

  vxe_sram_256x64 u_sram_a0 (
    .clk   (clk_core),
    .ce    (a_ce[0]),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata0)
  );

  vxe_sram_256x64 u_sram_a1 (
    .clk   (clk_core),
    .ce    (a_ce[1]),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata1)
  );

  // pair B: scatter while it owns the pair, scan reads otherwise
  logic [1:0]  scan_b_ce;
  logic [7:0]  scan_b_addr0;
  logic [7:0]  scan_b_addr1;
  logic [1:0]  b_ce;
  logic        b_we;
  logic [7:0]  b_addr0;
  logic [7:0]  b_addr1;

  always_comb begin
    if (scatter_b_owned) begin
      b_ce = scatter_b_ce;
      b_we = scatter_b_we;
      b_addr0 = scatter_b_addr;
      b_addr1 = scatter_b_addr;
    end
    else begin
      b_ce = scan_b_ce;
      b_we = 1'b0;
      b_addr0 = scan_b_addr0;
      b_addr1 = scan_b_addr1;
    end
  end

  vxe_sram_256x64 u_sram_b0 (
    .clk   (clk_core),
    .ce    (b_ce[0]),
    .we    (b_we),
    .addr  (b_addr0),
    .wdata (scatter_b_wdata),
    .rdata (b_rdata0)
  );

  vxe_sram_256x64 u_sram_b1 (
    .clk   (clk_core),
    .ce    (b_ce[1]),
    .we    (b_we),
    .addr  (b_addr1),
    .wdata (scatter_b_wdata),
    .rdata (b_rdata1)
  );

  // feature stream
  logic        ft_valid;
  logic        ft_ready;
  logic [63:0] ft_features;
  logic        ft_voxel_last;
  logic [11:0] ft_key;
  logic [9:0]  ft_count;
  logic        ft_tile_last;
  logic        ft_frame_end;
  logic [4:0]  ft_frame;
  logic        ft_empty;
  logic        scan_busy;

  vxe_scan u_scan (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_points    (tile_points),
    .tile_origin_x  (tile_origin_x),
    .tile_origin_y  (tile_origin_y),
    .tile_origin_z  (tile_origin_z),
    .tile_shift_x   (tile_shift_x),
    .tile_shift_y   (tile_shift_y),
    .tile_shift_z   (tile_shift_z),
    .tile_frame_end (tile_frame_end),
    .tile_frame     (tile_frame),
    .b_ce           (scan_b_ce),
    .b_addr0        (scan_b_addr0),
    .b_addr1        (scan_b_addr1),
    .b_rdata0       (b_rdata0),
    .b_rdata1       (b_rdata1),
    .feature_shift  (feature_shift),
    .ft_valid       (ft_valid),
    .ft_ready       (ft_ready),
    .ft_features    (ft_features),
    .ft_voxel_last  (ft_voxel_last),
    .ft_key         (ft_key),
    .ft_count       (ft_count),
    .ft_tile_last   (ft_tile_last),
    .ft_frame_end   (ft_frame_end),
    .ft_frame       (ft_frame),
    .ft_empty       (ft_empty),
    .busy           (scan_busy)
  );

  // linear layer
  logic         lo_valid;
  logic         lo_ready;
  logic [255:0] lo_outputs;
  logic         lo_voxel_last;
  logic [11:0]  lo_key;
  logic [9:0]   lo_count;
  logic         lo_tile_last;
  logic         lo_frame_end;
  logic [4:0]   lo_frame;
  logic         lo_empty;
  logic         linear_busy;

  vxe_linear u_linear (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .ft_valid      (ft_valid),
    .ft_ready      (ft_ready),
    .ft_features   (ft_features),
    .ft_voxel_last (ft_voxel_last),
    .ft_key        (ft_key),
    .ft_count      (ft_count),
    .ft_tile_last  (ft_tile_last),
    .ft_frame_end  (ft_frame_end),
    .ft_frame      (ft_frame),
    .ft_empty      (ft_empty),
    .cfg_we        (linear_we),
    .cfg_addr      (linear_addr),
    .cfg_wdata     (linear_wdata),
    .cfg_raddr     (linear_raddr),
    .cfg_rdata     (linear_rdata),
    .lo_valid      (lo_valid),
    .lo_ready      (lo_ready),
    .lo_outputs    (lo_outputs),
    .lo_voxel_last (lo_voxel_last),
    .lo_key        (lo_key),
    .lo_count      (lo_count),
    .lo_tile_last  (lo_tile_last),
    .lo_frame_end  (lo_frame_end),
    .lo_frame      (lo_frame),
    .lo_empty      (lo_empty),
    .busy          (linear_busy)
  );

  // voxel maximum and record port
  logic segmax_busy;

  vxe_segmax u_segmax (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .lo_valid      (lo_valid),
    .lo_ready      (lo_ready),
    .lo_outputs    (lo_outputs),
    .lo_voxel_last (lo_voxel_last),
    .lo_key        (lo_key),
    .lo_count      (lo_count),
    .lo_tile_last  (lo_tile_last),
    .lo_frame_end  (lo_frame_end),
    .lo_frame      (lo_frame),
    .lo_empty      (lo_empty),
    .rc_valid      (rc_valid),
    .rc_data       (rc_data),
    .rc_user       (rc_user),
    .rc_last       (rc_last),
    .rc_credit     (rc_credit),
    .tile_done     (tile_done),
    .busy          (segmax_busy)
  );

  assign lane_busy = fifo_busy | ingest_busy | scatter_busy | scan_busy | linear_busy | segmax_busy;

endmodule
