// Point distributor at the west end of the spine.
// Each beat passes a skid buffer and an octant stage that finds the lane of
// each point, and then waits in the issue stage until every lane it feeds has
// a credit and room in its open tile. The issue stage also sends the tile-end
// markers to all eight lanes and registers whatever it sends for station 0.
module vxe_distributor
  import vxe_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // point stream
  input  logic [127:0]          pts_tdata,
  input  logic [15:0]           pts_tkeep,
  input  logic                  pts_tlast,
  input  logic                  pts_tvalid,
  output logic                  pts_tready,

  // toward station 0
  output logic [127:0]          point_data,
  output logic [1:0]            point_valid,
  output logic [1:0][2:0]       point_lane,
  output logic                  tile_end,
  output logic                  frame_end,

  // credits from station 0, one bit a lane
  input  logic [LANES-1:0]      credit_return
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(TILE_POINTS + 1);

  logic reset_n;

  always_ff @(posedge clk_core)
    reset_n <= rst_n;

  // input skid buffer
  logic         beat_valid;
  logic         beat_ready;
  logic [130:0] beat;

  vxe_skid_buffer #(
    .WIDTH (131)
  ) u_skid (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (pts_tvalid),
    .in_ready  (pts_tready),
    .in_data   ({pts_tlast, pts_tkeep[8], pts_tkeep[0], pts_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // octant of each point
  logic [1:0][2:0] beat_lane;

  for (genvar p = 0; p < 2; p++) begin : gen_octant
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [16:0] difference;
    logic               x_wider;

    assign x = beat[64*p+POINT_X_LSB +: 16];
    assign y = beat[64*p+POINT_Y_LSB +: 16];

    // |x| > |y| from one add: x - y for like signs, x + y otherwise
    assign difference = (x[15] == y[15]) ? (17'(x) - 17'(y)) : (17'(x) + 17'(y));
    assign x_wider = x[15] ? difference[16] : (!difference[16] && difference != 17'd0);

    assign beat_lane[p] = {y[15], x[15], x_wider};
  end

  // points each lane would take, decoded here to shorten the issue loop
  logic [LANES-1:0][1:0] beat_need;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat_need[k] = 2'(beat[128] && beat_lane[0] == 3'(k)) + 2'(beat[129] && beat_lane[1] == 3'(k));
    end
  end

  // issue stage registers
  logic            issue_valid;
  logic [127:0]    issue_data;
  logic [1:0]      issue_points;
  logic            issue_last;
  logic [1:0][2:0] issue_lane;
  logic [LANES-1:0][1:0] need;
  logic            issue_points_sent;
  logic            issue_done;
  logic            issue_clk;

  assign beat_ready = !issue_valid | issue_done;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (beat_ready) begin
      issue_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_ready) begin
      issue_points <= beat[129:128];
      issue_last <= beat[130];
      issue_lane <= beat_lane;
      need <= beat_need;
    end
  end

  vxe_clock_gate u_issue_gate (
    .clk         (clk_core),
    .enable      (beat_ready & beat_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk)
    issue_data <= beat[127:0];

  // credit and room checks
  logic [LANES-1:0]      credit_one;
  logic [LANES-1:0]      credit_two;
  logic [LANES-1:0]      room_one;
  logic [LANES-1:0]      room_two;
  logic                  credits_fit;
  logic                  rooms_fit;
  logic                  all_credit;

  always_comb begin
    credits_fit = 1'b1;
    rooms_fit = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if ((need[k] == 2'd1 && !credit_one[k]) || (need[k] == 2'd2 && !credit_two[k]))
        credits_fit = 1'b0;
      if ((need[k] == 2'd1 && !room_one[k]) || (need[k] == 2'd2 && !room_two[k]))
        rooms_fit = 1'b0;
    end
  end

  assign all_credit = &credit_one;

  // issue decision
  logic send_points;
  logic send_marker;
  logic marker_frame_end;

  always_comb begin
    send_points = 1'b0;
    send_marker = 1'b0;
    marker_frame_end = 1'b0;
    issue_done = 1'b0;
    if (issue_valid) begin
      if (issue_points_sent || (issue_points == 2'b00 && issue_last)) begin
        send_marker = all_credit;
        marker_frame_end = 1'b1;
        issue_done = all_credit;
      end else if (issue_points == 2'b00) begin
        issue_done = 1'b1;
      end else if (!rooms_fit) begin
        send_marker = all_credit;
      end else if (credits_fit) begin
        send_points = 1'b1;
        issue_done = !issue_last;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      issue_points_sent <= 1'b0;
    end else if (issue_done) begin
      issue_points_sent <= 1'b0;
    end else if (send_points) begin
      issue_points_sent <= 1'b1;
    end
  end

  // credits and open-tile counts
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic [CREDIT_BITS-1:0] credit;
    logic [CREDIT_BITS-1:0] credit_base;
    logic [1:0]             spend;
    logic [COUNT_BITS-1:0]  count;
    logic [COUNT_BITS-1:0]  count_plus_one;
    logic [COUNT_BITS-1:0]  count_plus_two;
    logic [1:0]             sent;

    assign credit_base = credit + CREDIT_BITS'(credit_return[k]);
    assign spend = send_marker ? 2'd1 : (send_points ? need[k] : 2'd0);
    assign sent = send_points ? need[k] : 2'd0;
    assign count_plus_one = count + COUNT_BITS'(1);
    assign count_plus_two = count + COUNT_BITS'(2);

    // sums and flags are precomputed and only selected by the late decision
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        credit <= CREDIT_BITS'(FIFO_DEPTH);
        credit_one[k] <= 1'b1;
        credit_two[k] <= 1'b1;
        count <= '0;
        room_one[k] <= 1'b1;
        room_two[k] <= 1'b1;
      end else begin
        case (spend)
          2'd0: begin
            credit <= credit_base;
            credit_one[k] <= credit_base >= CREDIT_BITS'(1);
            credit_two[k] <= credit_base >= CREDIT_BITS'(2);
          end
          2'd1: begin
            credit <= credit_base - CREDIT_BITS'(1);
            credit_one[k] <= credit_base >= CREDIT_BITS'(2);
            credit_two[k] <= credit_base >= CREDIT_BITS'(3);
          end
          default: begin
            credit <= credit_base - CREDIT_BITS'(2);
            credit_one[k] <= credit_base >= CREDIT_BITS'(3);
            credit_two[k] <= credit_base >= CREDIT_BITS'(4);
          end
        endcase
        if (send_marker) begin
          count <= '0;
          room_one[k] <= 1'b1;
          room_two[k] <= 1'b1;
        end else begin
          case (sent)
            2'd0: begin
              room_one[k] <= count <= COUNT_BITS'(TILE_POINTS - 1);
              room_two[k] <= count <= COUNT_BITS'(TILE_POINTS - 2);
            end
            2'd1: begin
              count <= count_plus_one;
              room_one[k] <= count <= COUNT_BITS'(TILE_POINTS - 2);
              room_two[k] <= count <= COUNT_BITS'(TILE_POINTS - 3);
            end
            default: begin
              count <= count_plus_two;
              room_one[k] <= count <= COUNT_BITS'(TILE_POINTS - 3);
              room_two[k] <= count <= COUNT_BITS'(TILE_POINTS - 4);
            end
          endcase
        end
      end
    end
  end

  // output to station 0
  logic output_clk;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      point_valid <= 2'b00;
      tile_end <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      point_valid <= send_points ? issue_points : 2'b00;
      tile_end <= send_marker;
      frame_end <= send_marker & marker_frame_end;
    end
  end

  always_ff @(posedge clk_core)
    point_lane <= issue_lane;

  vxe_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (send_points),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    point_data <= issue_data;

endmodule
