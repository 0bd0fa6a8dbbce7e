// Clarence-VXE voxel encoder top: spine, configuration unit and eight lanes
module vxe_top
  import vxe_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // point stream
  input  logic [127:0] pts_tdata,
  input  logic [15:0]  pts_tkeep,
  input  logic         pts_tlast,
  input  logic         pts_tvalid,
  output logic         pts_tready,

  // record stream
  output logic [255:0] rec_tdata,
  output logic [31:0]  rec_tuser,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,

  // configuration
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic         cfg_irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  vxe_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  vxe_reset_sync u_reset_sync_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_reset_n)
  );

  // spine signals, index k enters station k and k + 1 leaves it
  logic [4:0][127:0]      point_data;
  logic [4:0][1:0]        point_valid;
  logic [4:0][1:0][2:0]   point_lane;
  logic [4:0]             tile_end;
  logic [4:0]             frame_end;
  logic [4:0][LANES-1:0]  credit;
  logic [4:0]             record_valid;
  logic [4:0]             record_ready;
  logic [4:0][288:0]      record;

  assign credit[4] = '0;
  assign record_valid[0] = 1'b0;
  assign record[0] = '0;

  // configuration requests spread out from the centre
  logic [3:0]             request_valid_out;
  logic [3:0]             request_write_out;
  logic [3:0]             request_broadcast_out;
  logic [3:0][2:0]        request_lane_out;
  logic [3:0][9:0]        request_addr_out;
  logic [3:0][31:0]       request_wdata_out;
  logic [3:0]             response_valid_out;
  logic [3:0][31:0]       response_rdata_out;
  logic                   request_valid;
  logic                   request_write;
  logic                   request_broadcast;
  logic [2:0]             request_lane;
  logic [9:0]             request_word;
  logic [31:0]            request_wdata;

  // lane [0] of station k is lane k, lane [1] is lane k + 4
  logic [3:0][1:0]        lane_rst_n;
  logic [3:0][1:0][1:0]   lane_pt_valid;
  logic [3:0][127:0]      lane_pt_data;
  logic [3:0]             lane_pt_tile_end;
  logic [3:0]             lane_pt_frame_end;
  logic [3:0][1:0]        lane_pt_credit;
  logic [3:0][1:0]        lane_rc_valid;
  logic [3:0][1:0][255:0] lane_rc_data;
  logic [3:0][1:0][28:0]  lane_rc_user;
  logic [3:0][1:0]        lane_rc_last;
  logic [3:0][1:0]        lane_rc_credit;
  logic [3:0][1:0]        lane_cf_valid;
  logic [3:0]             lane_cf_write;
  logic [3:0][9:0]        lane_cf_addr;
  logic [3:0][31:0]       lane_cf_wdata;
  logic [3:0][1:0]        lane_cf_rvalid;
  logic [3:0][1:0][31:0]  lane_cf_rdata;

  // head
  vxe_distributor u_distributor (
    .clk_core      (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .pts_tdata     (pts_tdata),
    .pts_tkeep     (pts_tkeep),
    .pts_tlast     (pts_tlast),
    .pts_tvalid    (pts_tvalid),
    .pts_tready    (pts_tready),
    .point_data    (point_data[0]),
    .point_valid   (point_valid[0]),
    .point_lane    (point_lane[0]),
    .tile_end      (tile_end[0]),
    .frame_end     (frame_end[0]),
    .credit_return (credit[0])
  );

  // stations
  vxe_station #(
    .INDEX (0)
  ) u_station0 (
    .clk_core              (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .point_data_in         (point_data[0]),
    .point_valid_in        (point_valid[0]),
    .point_lane_in         (point_lane[0]),
    .tile_end_in           (tile_end[0]),
    .frame_end_in          (frame_end[0]),
    .point_data_out        (point_data[1]),
    .point_valid_out       (point_valid[1]),
    .point_lane_out        (point_lane[1]),
    .tile_end_out          (tile_end[1]),
    .frame_end_out         (frame_end[1]),
    .credit_in             (credit[1]),
    .credit_out            (credit[0]),
    .record_valid_in       (record_valid[0]),
    .record_ready_in       (record_ready[0]),
    .record_in             (record[0]),
    .record_valid_out      (record_valid[1]),
    .record_ready_out      (record_ready[1]),
    .record_out            (record[1]),
    .request_valid_in      (request_valid_out[1]),
    .request_write_in      (request_write_out[1]),
    .request_broadcast_in  (request_broadcast_out[1]),
    .request_lane_in       (request_lane_out[1]),
    .request_addr_in       (request_addr_out[1]),
    .request_wdata_in      (request_wdata_out[1]),
    .request_valid_out     (request_valid_out[0]),
    .request_write_out     (request_write_out[0]),
    .request_broadcast_out (request_broadcast_out[0]),
    .request_lane_out      (request_lane_out[0]),
    .request_addr_out      (request_addr_out[0]),
    .request_wdata_out     (request_wdata_out[0]),
    .response_valid_in     (1'b0),
    .response_rdata_in     (32'd0),
    .response_valid_out    (response_valid_out[0]),
    .response_rdata_out    (response_rdata_out[0]),
    .lane_rst_n            (lane_rst_n[0]),
    .pt_valid              (lane_pt_valid[0]),
    .pt_data               (lane_pt_data[0]),
    .pt_tile_end           (lane_pt_tile_end[0]),
    .pt_frame_end          (lane_pt_frame_end[0]),
    .pt_credit             (lane_pt_credit[0]),
    .rc_valid              (lane_rc_valid[0]),
    .rc_data               (lane_rc_data[0]),
    .rc_user               (lane_rc_user[0]),
    .rc_last               (lane_rc_last[0]),
    .rc_credit             (lane_rc_credit[0]),
    .cf_valid              (lane_cf_valid[0]),
    .cf_write              (lane_cf_write[0]),
    .cf_addr               (lane_cf_addr[0]),
    .cf_wdata              (lane_cf_wdata[0]),
    .cf_rvalid             (lane_cf_rvalid[0]),
    .cf_rdata              (lane_cf_rdata[0])
  );

  vxe_station #(
    .INDEX (1)
  ) u_station1 (
    .clk_core              (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .point_data_in         (point_data[1]),
    .point_valid_in        (point_valid[1]),
    .point_lane_in         (point_lane[1]),
    .tile_end_in           (tile_end[1]),
    .frame_end_in          (frame_end[1]),
    .point_data_out        (point_data[2]),
    .point_valid_out       (point_valid[2]),
    .point_lane_out        (point_lane[2]),
    .tile_end_out          (tile_end[2]),
    .frame_end_out         (frame_end[2]),
    .credit_in             (credit[2]),
    .credit_out            (credit[1]),
    .record_valid_in       (record_valid[1]),
    .record_ready_in       (record_ready[1]),
    .record_in             (record[1]),
    .record_valid_out      (record_valid[2]),
    .record_ready_out      (record_ready[2]),
    .record_out            (record[2]),
    .request_valid_in      (request_valid),
    .request_write_in      (request_write),
    .request_broadcast_in  (request_broadcast),
    .request_lane_in       (request_lane),
    .request_addr_in       (request_word),
    .request_wdata_in      (request_wdata),
    .request_valid_out     (request_valid_out[1]),
    .request_write_out     (request_write_out[1]),
    .request_broadcast_out (request_broadcast_out[1]),
    .request_lane_out      (request_lane_out[1]),
    .request_addr_out      (request_addr_out[1]),
    .request_wdata_out     (request_wdata_out[1]),
    .response_valid_in     (response_valid_out[0]),
    .response_rdata_in     (response_rdata_out[0]),
    .response_valid_out    (response_valid_out[1]),
    .response_rdata_out    (response_rdata_out[1]),
    .lane_rst_n            (lane_rst_n[1]),
    .pt_valid              (lane_pt_valid[1]),
    .pt_data               (lane_pt_data[1]),
    .pt_tile_end           (lane_pt_tile_end[1]),
    .pt_frame_end          (lane_pt_frame_end[1]),
    .pt_credit             (lane_pt_credit[1]),
    .rc_valid              (lane_rc_valid[1]),
    .rc_data               (lane_rc_data[1]),
    .rc_user               (lane_rc_user[1]),
    .rc_last               (lane_rc_last[1]),
    .rc_credit             (lane_rc_credit[1]),
    .cf_valid              (lane_cf_valid[1]),
    .cf_write              (lane_cf_write[1]),
    .cf_addr               (lane_cf_addr[1]),
    .cf_wdata              (lane_cf_wdata[1]),
    .cf_rvalid             (lane_cf_rvalid[1]),
    .cf_rdata              (lane_cf_rdata[1])
  );

  vxe_station #(
    .INDEX (2)
  ) u_station2 (
    .clk_core              (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .point_data_in         (point_data[2]),
    .point_valid_in        (point_valid[2]),
    .point_lane_in         (point_lane[2]),
    .tile_end_in           (tile_end[2]),
    .frame_end_in          (frame_end[2]),
    .point_data_out        (point_data[3]),
    .point_valid_out       (point_valid[3]),
    .point_lane_out        (point_lane[3]),
    .tile_end_out          (tile_end[3]),
    .frame_end_out         (frame_end[3]),
    .credit_in             (credit[3]),
    .credit_out            (credit[2]),
    .record_valid_in       (record_valid[2]),
    .record_ready_in       (record_ready[2]),
    .record_in             (record[2]),
    .record_valid_out      (record_valid[3]),
    .record_ready_out      (record_ready[3]),
    .record_out            (record[3]),
    .request_valid_in      (request_valid),
    .request_write_in      (request_write),
    .request_broadcast_in  (request_broadcast),
    .request_lane_in       (request_lane),
    .request_addr_in       (request_word),
    .request_wdata_in      (request_wdata),
    .request_valid_out     (request_valid_out[2]),
    .request_write_out     (request_write_out[2]),
    .request_broadcast_out (request_broadcast_out[2]),
    .request_lane_out      (request_lane_out[2]),
    .request_addr_out      (request_addr_out[2]),
    .request_wdata_out     (request_wdata_out[2]),
    .response_valid_in     (response_valid_out[3]),
    .response_rdata_in     (response_rdata_out[3]),
    .response_valid_out    (response_valid_out[2]),
    .response_rdata_out    (response_rdata_out[2]),
    .lane_rst_n            (lane_rst_n[2]),
    .pt_valid              (lane_pt_valid[2]),
    .pt_data               (lane_pt_data[2]),
    .pt_tile_end           (lane_pt_tile_end[2]),
    .pt_frame_end          (lane_pt_frame_end[2]),
    .pt_credit             (lane_pt_credit[2]),
    .rc_valid              (lane_rc_valid[2]),
    .rc_data               (lane_rc_data[2]),
    .rc_user               (lane_rc_user[2]),
    .rc_last               (lane_rc_last[2]),
    .rc_credit             (lane_rc_credit[2]),
    .cf_valid              (lane_cf_valid[2]),
    .cf_write              (lane_cf_write[2]),
    .cf_addr               (lane_cf_addr[2]),
    .cf_wdata              (lane_cf_wdata[2]),
    .cf_rvalid             (lane_cf_rvalid[2]),
    .cf_rdata              (lane_cf_rdata[2])
  );

  vxe_station #(
    .INDEX (3)
  ) u_station3 (
    .clk_core              (clk_core),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .point_data_in         (point_data[3]),
    .point_valid_in        (point_valid[3]),
    .point_lane_in         (point_lane[3]),
    .tile_end_in           (tile_end[3]),
    .frame_end_in          (frame_end[3]),
    .point_data_out        (point_data[4]),
    .point_valid_out       (point_valid[4]),
    .point_lane_out        (point_lane[4]),
    .tile_end_out          (tile_end[4]),
    .frame_end_out         (frame_end[4]),
    .credit_in             (credit[4]),
    .credit_out            (credit[3]),
    .record_valid_in       (record_valid[3]),
    .record_ready_in       (record_ready[3]),
    .record_in             (record[3]),
    .record_valid_out      (record_valid[4]),
    .record_ready_out      (record_ready[4]),
    .record_out            (record[4]),
    .request_valid_in      (request_valid_out[2]),
    .request_write_in      (request_write_out[2]),
    .request_broadcast_in  (request_broadcast_out[2]),
    .request_lane_in       (request_lane_out[2]),
    .request_addr_in       (request_addr_out[2]),
    .request_wdata_in      (request_wdata_out[2]),
    .request_valid_out     (request_valid_out[3]),
    .request_write_out     (request_write_out[3]),
    .request_broadcast_out (request_broadcast_out[3]),
    .request_lane_out      (request_lane_out[3]),
    .request_addr_out      (request_addr_out[3]),
    .request_wdata_out     (request_wdata_out[3]),
    .response_valid_in     (1'b0),
    .response_rdata_in     (32'd0),
    .response_valid_out    (response_valid_out[3]),
    .response_rdata_out    (response_rdata_out[3]),
    .lane_rst_n            (lane_rst_n[3]),
    .pt_valid              (lane_pt_valid[3]),
    .pt_data               (lane_pt_data[3]),
    .pt_tile_end           (lane_pt_tile_end[3]),
    .pt_frame_end          (lane_pt_frame_end[3]),
    .pt_credit             (lane_pt_credit[3]),
    .rc_valid              (lane_rc_valid[3]),
    .rc_data               (lane_rc_data[3]),
    .rc_user               (lane_rc_user[3]),
    .rc_last               (lane_rc_last[3]),
    .rc_credit             (lane_rc_credit[3]),
    .cf_valid              (lane_cf_valid[3]),
    .cf_write              (lane_cf_write[3]),
    .cf_addr               (lane_cf_addr[3]),
    .cf_wdata              (lane_cf_wdata[3]),
    .cf_rvalid             (lane_cf_rvalid[3]),
    .cf_rdata              (lane_cf_rdata[3])
  );

  // tail
  logic frame_toggle;

  vxe_collector u_collector (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .record_valid (record_valid[4]),
    .record_ready (record_ready[4]),
    .record       (record[4]),
    .rec_tdata    (rec_tdata),
    .rec_tuser    (rec_tuser),
    .rec_tlast    (rec_tlast),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .frame_toggle (frame_toggle)
  );

  // configuration unit
  logic        cfg_active;
  logic        core_active;
  logic        request_toggle;
  logic        request_held_write;
  logic [15:2] request_held_addr;
  logic [31:0] request_held_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;

  vxe_cfg_slave u_cfg_slave (
    .clk_cfg         (clk_cfg),
    .rst_n           (cfg_reset_n),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_irq         (cfg_irq),
    .cfg_active      (cfg_active),
    .request_toggle  (request_toggle),
    .request_write   (request_held_write),
    .request_addr    (request_held_addr),
    .request_wdata   (request_held_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .core_active     (core_active),
    .frame_toggle    (frame_toggle)
  );

  vxe_cfg_core u_cfg_core (
    .clk_core          (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .cfg_active        (cfg_active),
    .request_toggle    (request_toggle),
    .request_write     (request_held_write),
    .request_addr      (request_held_addr),
    .request_wdata     (request_held_wdata),
    .response_toggle   (response_toggle),
    .response_rdata    (response_rdata),
    .core_active       (core_active),
    .request_valid     (request_valid),
    .request_write_out (request_write),
    .request_broadcast (request_broadcast),
    .request_lane      (request_lane),
    .request_word      (request_word),
    .request_wdata_out (request_wdata),
    .response_valid    ({response_valid_out[2], response_valid_out[1]}),
    .response_data     ({response_rdata_out[2], response_rdata_out[1]})
  );

  // lanes, k in the lower row and k + 4 above it
  vxe_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[0][0]),
    .pt_valid     (lane_pt_valid[0][0]),
    .pt_data      (lane_pt_data[0]),
    .pt_tile_end  (lane_pt_tile_end[0]),
    .pt_frame_end (lane_pt_frame_end[0]),
    .pt_credit    (lane_pt_credit[0][0]),
    .rc_valid     (lane_rc_valid[0][0]),
    .rc_data      (lane_rc_data[0][0]),
    .rc_user      (lane_rc_user[0][0]),
    .rc_last      (lane_rc_last[0][0]),
    .rc_credit    (lane_rc_credit[0][0]),
    .cf_valid     (lane_cf_valid[0][0]),
    .cf_write     (lane_cf_write[0]),
    .cf_addr      (lane_cf_addr[0]),
    .cf_wdata     (lane_cf_wdata[0]),
    .cf_rvalid    (lane_cf_rvalid[0][0]),
    .cf_rdata     (lane_cf_rdata[0][0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  vxe_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[1][0]),
    .pt_valid     (lane_pt_valid[1][0]),
    .pt_data      (lane_pt_data[1]),
    .pt_tile_end  (lane_pt_tile_end[1]),
    .pt_frame_end (lane_pt_frame_end[1]),
    .pt_credit    (lane_pt_credit[1][0]),
    .rc_valid     (lane_rc_valid[1][0]),
    .rc_data      (lane_rc_data[1][0]),
    .rc_user      (lane_rc_user[1][0]),
    .rc_last      (lane_rc_last[1][0]),
    .rc_credit    (lane_rc_credit[1][0]),
    .cf_valid     (lane_cf_valid[1][0]),
    .cf_write     (lane_cf_write[1]),
    .cf_addr      (lane_cf_addr[1]),
    .cf_wdata     (lane_cf_wdata[1]),
    .cf_rvalid    (lane_cf_rvalid[1][0]),
    .cf_rdata     (lane_cf_rdata[1][0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  vxe_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[2][0]),
    .pt_valid     (lane_pt_valid[2][0]),
    .pt_data      (lane_pt_data[2]),
    .pt_tile_end  (lane_pt_tile_end[2]),
    .pt_frame_end (lane_pt_frame_end[2]),
    .pt_credit    (lane_pt_credit[2][0]),
    .rc_valid     (lane_rc_valid[2][0]),
    .rc_data      (lane_rc_data[2][0]),
    .rc_user      (lane_rc_user[2][0]),
    .rc_last      (lane_rc_last[2][0]),
    .rc_credit    (lane_rc_credit[2][0]),
    .cf_valid     (lane_cf_valid[2][0]),
    .cf_write     (lane_cf_write[2]),
    .cf_addr      (lane_cf_addr[2]),
    .cf_wdata     (lane_cf_wdata[2]),
    .cf_rvalid    (lane_cf_rvalid[2][0]),
    .cf_rdata     (lane_cf_rdata[2][0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  vxe_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[3][0]),
    .pt_valid     (lane_pt_valid[3][0]),
    .pt_data      (lane_pt_data[3]),
    .pt_tile_end  (lane_pt_tile_end[3]),
    .pt_frame_end (lane_pt_frame_end[3]),
    .pt_credit    (lane_pt_credit[3][0]),
    .rc_valid     (lane_rc_valid[3][0]),
    .rc_data      (lane_rc_data[3][0]),
    .rc_user      (lane_rc_user[3][0]),
    .rc_last      (lane_rc_last[3][0]),
    .rc_credit    (lane_rc_credit[3][0]),
    .cf_valid     (lane_cf_valid[3][0]),
    .cf_write     (lane_cf_write[3]),
    .cf_addr      (lane_cf_addr[3]),
    .cf_wdata     (lane_cf_wdata[3]),
    .cf_rvalid    (lane_cf_rvalid[3][0]),
    .cf_rdata     (lane_cf_rdata[3][0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  vxe_lane u_lane4 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[0][1]),
    .pt_valid     (lane_pt_valid[0][1]),
    .pt_data      (lane_pt_data[0]),
    .pt_tile_end  (lane_pt_tile_end[0]),
    .pt_frame_end (lane_pt_frame_end[0]),
    .pt_credit    (lane_pt_credit[0][1]),
    .rc_valid     (lane_rc_valid[0][1]),
    .rc_data      (lane_rc_data[0][1]),
    .rc_user      (lane_rc_user[0][1]),
    .rc_last      (lane_rc_last[0][1]),
    .rc_credit    (lane_rc_credit[0][1]),
    .cf_valid     (lane_cf_valid[0][1]),
    .cf_write     (lane_cf_write[0]),
    .cf_addr      (lane_cf_addr[0]),
    .cf_wdata     (lane_cf_wdata[0]),
    .cf_rvalid    (lane_cf_rvalid[0][1]),
    .cf_rdata     (lane_cf_rdata[0][1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  vxe_lane u_lane5 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[1][1]),
    .pt_valid     (lane_pt_valid[1][1]),
    .pt_data      (lane_pt_data[1]),
    .pt_tile_end  (lane_pt_tile_end[1]),
    .pt_frame_end (lane_pt_frame_end[1]),
    .pt_credit    (lane_pt_credit[1][1]),
    .rc_valid     (lane_rc_valid[1][1]),
    .rc_data      (lane_rc_data[1][1]),
    .rc_user      (lane_rc_user[1][1]),
    .rc_last      (lane_rc_last[1][1]),
    .rc_credit    (lane_rc_credit[1][1]),
    .cf_valid     (lane_cf_valid[1][1]),
    .cf_write     (lane_cf_write[1]),
    .cf_addr      (lane_cf_addr[1]),
    .cf_wdata     (lane_cf_wdata[1]),
    .cf_rvalid    (lane_cf_rvalid[1][1]),
    .cf_rdata     (lane_cf_rdata[1][1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  vxe_lane u_lane6 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[2][1]),
    .pt_valid     (lane_pt_valid[2][1]),
    .pt_data      (lane_pt_data[2]),
    .pt_tile_end  (lane_pt_tile_end[2]),
    .pt_frame_end (lane_pt_frame_end[2]),
    .pt_credit    (lane_pt_credit[2][1]),
    .rc_valid     (lane_rc_valid[2][1]),
    .rc_data      (lane_rc_data[2][1]),
    .rc_user      (lane_rc_user[2][1]),
    .rc_last      (lane_rc_last[2][1]),
    .rc_credit    (lane_rc_credit[2][1]),
    .cf_valid     (lane_cf_valid[2][1]),
    .cf_write     (lane_cf_write[2]),
    .cf_addr      (lane_cf_addr[2]),
    .cf_wdata     (lane_cf_wdata[2]),
    .cf_rvalid    (lane_cf_rvalid[2][1]),
    .cf_rdata     (lane_cf_rdata[2][1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  vxe_lane u_lane7 (
    .clk_core     (clk_core),
    .rst_n        (lane_rst_n[3][1]),
    .pt_valid     (lane_pt_valid[3][1]),
    .pt_data      (lane_pt_data[3]),
    .pt_tile_end  (lane_pt_tile_end[3]),
    .pt_frame_end (lane_pt_frame_end[3]),
    .pt_credit    (lane_pt_credit[3][1]),
    .rc_valid     (lane_rc_valid[3][1]),
    .rc_data      (lane_rc_data[3][1]),
    .rc_user      (lane_rc_user[3][1]),
    .rc_last      (lane_rc_last[3][1]),
    .rc_credit    (lane_rc_credit[3][1]),
    .cf_valid     (lane_cf_valid[3][1]),
    .cf_write     (lane_cf_write[3]),
    .cf_addr      (lane_cf_addr[3]),
    .cf_wdata     (lane_cf_wdata[3]),
    .cf_rvalid    (lane_cf_rvalid[3][1]),
    .cf_rdata     (lane_cf_rdata[3][1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[35:32] = '0;

endmodule
