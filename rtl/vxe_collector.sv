// Record collector at the east end of the spine.
// A skid buffer drives the record stream from registers and is the only
// logic that rec_tready reaches. Frame-end records are counted per lane as
// they leave, and whenever every lane has one counted we take one from each
// and flip frame_toggle for the configuration side.
module vxe_collector
  import vxe_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // records from station 3
  input  logic                  record_valid,
  output logic                  record_ready,
  input  logic [288:0]          record,

  // record stream
  output logic [255:0]          rec_tdata,
  output logic [31:0]           rec_tuser,
  output logic                  rec_tlast,
  output logic                  rec_tvalid,
  input  logic                  rec_tready,

  // frame done, one flip per event
  output logic                  frame_toggle
);

  localparam int FRAME_BITS = 5;

  logic reset_n;

  always_ff @(posedge clk_core)
    reset_n <= rst_n;

  // output skid buffer
  vxe_skid_buffer #(
    .WIDTH (289)
  ) u_skid (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record),
    .out_valid (rec_tvalid),
    .out_ready (rec_tready),
    .out_data  ({rec_tlast, rec_tuser, rec_tdata})
  );

  // frame-end records taken by the consumer
  logic       frame_end_taken;
  logic [2:0] frame_end_lane;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      frame_end_taken <= 1'b0;
    end else begin
      frame_end_taken <= rec_tvalid & rec_tready & rec_tuser[USER_FRAME_END_BIT];
    end
  end

  always_ff @(posedge clk_core)
    frame_end_lane <= rec_tuser[USER_LANE_LSB +: 3];

  // per-lane counts
  logic [LANES-1:0][FRAME_BITS-1:0] frame_ends;
  logic [LANES-1:0]                 lane_counted;
  logic                             frame_done;
  logic                             frame_done_last;

  // events are kept two cycles apart so that clk_cfg sees every flip
  assign frame_done = (&lane_counted) & !frame_done_last;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic add;

    assign add = frame_end_taken && frame_end_lane == 3'(k);
    assign lane_counted[k] = frame_ends[k] != '0;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        frame_ends[k] <= '0;
      end else begin
        frame_ends[k] <= frame_ends[k] + FRAME_BITS'(add) - FRAME_BITS'(frame_done);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      frame_done_last <= 1'b0;
      frame_toggle <= 1'b0;
    end else begin
      frame_done_last <= frame_done;
      frame_toggle <= frame_toggle ^ frame_done;
    end
  end

endmodule
