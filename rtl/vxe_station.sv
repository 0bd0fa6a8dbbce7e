// Spine station for lanes INDEX and INDEX + 4.
// Points and configuration requests arrive registered from the neighbouring
// station and are registered again here, once for the two lanes and the next
// station together. Records from the two lanes wait in one slot each and are
// merged with the chain from the west by a round robin that gives the chain
// 2 * INDEX turns for every turn of each lane, which is the number of lanes
// behind it, so every busy lane gets an equal share of the record stream.
module vxe_station
  import vxe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // points from the west and to the east
  input  logic [127:0]          point_data_in,
  input  logic [1:0]            point_valid_in,
  input  logic [1:0][2:0]       point_lane_in,
  input  logic                  tile_end_in,
  input  logic                  frame_end_in,
  output logic [127:0]          point_data_out,
  output logic [1:0]            point_valid_out,
  output logic [1:0][2:0]       point_lane_out,
  output logic                  tile_end_out,
  output logic                  frame_end_out,

  // point credits from the east and to the west
  input  logic [LANES-1:0]      credit_in,
  output logic [LANES-1:0]      credit_out,

  // records from the west and to the east
  input  logic                  record_valid_in,
  output logic                  record_ready_in,
  input  logic [288:0]          record_in,
  output logic                  record_valid_out,
  input  logic                  record_ready_out,
  output logic [288:0]          record_out,

  // configuration requests from the centre and onward
  input  logic                  request_valid_in,
  input  logic                  request_write_in,
  input  logic                  request_broadcast_in,
  input  logic [2:0]            request_lane_in,
  input  logic [9:0]            request_addr_in,
  input  logic [31:0]           request_wdata_in,
  output logic                  request_valid_out,
  output logic                  request_write_out,
  output logic                  request_broadcast_out,
  output logic [2:0]            request_lane_out,
  output logic [9:0]            request_addr_out,
  output logic [31:0]           request_wdata_out,

  // read responses from the far station and toward the centre
  input  logic                  response_valid_in,
  input  logic [31:0]           response_rdata_in,
  output logic                  response_valid_out,
  output logic [31:0]           response_rdata_out,

  // lane INDEX at [0], lane INDEX + 4 at [1]
  output logic [1:0]            lane_rst_n,
  output logic [1:0][1:0]       pt_valid,
  output logic [127:0]          pt_data,
  output logic                  pt_tile_end,
  output logic                  pt_frame_end,
  input  logic [1:0]            pt_credit,
  input  logic [1:0]            rc_valid,
  input  logic [1:0][255:0]     rc_data,
  input  logic [1:0][28:0]      rc_user,
  input  logic [1:0]            rc_last,
  output logic [1:0]            rc_credit,
  output logic [1:0]            cf_valid,
  output logic                  cf_write,
  output logic [9:0]            cf_addr,
  output logic [31:0]           cf_wdata,
  input  logic [1:0]            cf_rvalid,
  input  logic [1:0][31:0]      cf_rdata
);

  localparam logic [2:0] LANE_LOW = 3'(INDEX);
  localparam logic [2:0] LANE_HIGH = 3'(INDEX + 4);
  localparam int CHAIN_TURNS = 2 * INDEX;

  logic reset_n;

  always_ff @(posedge clk_core)
    reset_n <= rst_n;

  always_ff @(posedge clk_core)
    lane_rst_n <= {2{reset_n}};

  // points
  logic point_clk;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      point_valid_out <= 2'b00;
      tile_end_out <= 1'b0;
      frame_end_out <= 1'b0;
      pt_valid <= '0;
    end else begin
      point_valid_out <= point_valid_in;
      tile_end_out <= tile_end_in;
      frame_end_out <= frame_end_in;
      for (int p = 0; p < 2; p++) begin
        pt_valid[0][p] <= point_valid_in[p] && point_lane_in[p] == LANE_LOW;
        pt_valid[1][p] <= point_valid_in[p] && point_lane_in[p] == LANE_HIGH;
      end
    end
  end

  always_ff @(posedge clk_core)
    point_lane_out <= point_lane_in;

  vxe_clock_gate u_point_gate (
    .clk         (clk_core),
    .enable      (|point_valid_in),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk)
    point_data_out <= point_data_in;

  assign pt_data = point_data_out;
  assign pt_tile_end = tile_end_out;
  assign pt_frame_end = frame_end_out;

  // point credits travel west
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_out <= '0;
    end else begin
      credit_out <= credit_in;
      credit_out[LANE_LOW] <= pt_credit[0];
      credit_out[LANE_HIGH] <= pt_credit[1];
    end
  end

  // record slots
  logic [1:0]            slot_valid;
  logic [1:0][285:0]     slot;
  logic [1:0]            grant_lane;
  logic                  grant_chain;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic         slot_clk;
    logic [285:0] held;

    vxe_clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (rc_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      held <= {rc_last[s], rc_user[s], rc_data[s]};

    assign slot[s] = held;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        slot_valid[s] <= 1'b0;
        rc_credit[s] <= 1'b0;
      end else begin
        slot_valid[s] <= rc_valid[s] | (slot_valid[s] & !grant_lane[s]);
        rc_credit[s] <= grant_lane[s];
      end
    end
  end

  // weighted round robin
  typedef enum logic [1:0] {
    TURN_CHAIN,
    TURN_LOW,
    TURN_HIGH
  } turn_t;

  turn_t      turn;
  logic [2:0] chain_count;
  logic       merge_ready;
  logic       chain_valid;

  assign chain_valid = (CHAIN_TURNS > 0) && record_valid_in;

  always_comb begin
    grant_chain = 1'b0;
    grant_lane = 2'b00;
    if (merge_ready) begin
      case (turn)
        TURN_CHAIN: begin
          if (chain_valid)
            grant_chain = 1'b1;
          else if (slot_valid[0])
            grant_lane[0] = 1'b1;
          else if (slot_valid[1])
            grant_lane[1] = 1'b1;
        end
        TURN_LOW: begin
          if (slot_valid[0])
            grant_lane[0] = 1'b1;
          else if (slot_valid[1])
            grant_lane[1] = 1'b1;
          else if (chain_valid)
            grant_chain = 1'b1;
        end
        default: begin
          if (slot_valid[1])
            grant_lane[1] = 1'b1;
          else if (chain_valid)
            grant_chain = 1'b1;
          else if (slot_valid[0])
            grant_lane[0] = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      turn <= TURN_CHAIN;
      chain_count <= '0;
    end else if (grant_chain) begin
      if (chain_count == 3'(CHAIN_TURNS - 1)) begin
        turn <= TURN_LOW;
        chain_count <= '0;
      end else begin
        turn <= TURN_CHAIN;
        chain_count <= chain_count + 3'd1;
      end
    end else if (grant_lane[0]) begin
      turn <= TURN_HIGH;
      chain_count <= '0;
    end else if (grant_lane[1]) begin
      turn <= TURN_CHAIN;
      chain_count <= '0;
    end
  end

  assign record_ready_in = grant_chain;

  // merged record toward the east, lane number filled in
  logic [288:0] merged;

  assign merged = ({289{grant_lane[0]}} & {slot[0][285:256], LANE_LOW, slot[0][255:0]})
    | ({289{grant_lane[1]}} & {slot[1][285:256], LANE_HIGH, slot[1][255:0]})
    | ({289{grant_chain}} & record_in);

  vxe_skid_buffer #(
    .WIDTH (289)
  ) u_skid (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (grant_chain | (|grant_lane)),
    .in_ready  (merge_ready),
    .in_data   (merged),
    .out_valid (record_valid_out),
    .out_ready (record_ready_out),
    .out_data  (record_out)
  );

  // configuration requests
  logic request_clk;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      request_valid_out <= 1'b0;
      cf_valid <= 2'b00;
    end else begin
      request_valid_out <= request_valid_in;
      cf_valid[0] <= request_valid_in && (request_broadcast_in || request_lane_in == LANE_LOW);
      cf_valid[1] <= request_valid_in && (request_broadcast_in || request_lane_in == LANE_HIGH);
    end
  end

  vxe_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (request_valid_in),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_out <= request_write_in;
    request_broadcast_out <= request_broadcast_in;
    request_lane_out <= request_lane_in;
    request_addr_out <= request_addr_in;
    request_wdata_out <= request_wdata_in;
  end

  assign cf_write = request_write_out;
  assign cf_addr = request_addr_out;
  assign cf_wdata = request_wdata_out;

  // read responses, at most one in flight
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      response_valid_out <= 1'b0;
    end else begin
      response_valid_out <= response_valid_in | (|cf_rvalid);
    end
  end

  always_ff @(posedge clk_core)
    response_rdata_out <= response_rdata_in | cf_rdata[0] | cf_rdata[1];

endmodule
