// Three stable counting-sort passes that put a closed tile in key order.
// Pass 0 moves pair A into pair B by the x digit, pass 1 pair B into pair A
// by y and pass 2 pair A into pair B by z, so the sorted tile ends in pair B.
// Each pass first turns its digit's histogram into 16 bucket offsets, then
// reads the source pair in index order, recomputes the digit and writes the
// point at its bucket's offset, one point a cycle.
module vxe_scatter (
  input  logic         clk,
  input  logic         rst_n,

  // closed tile from ingest
  input  logic         closed_valid,
  input  logic [9:0]   closed_points,
  input  logic [15:0]  closed_origin_x,
  input  logic [15:0]  closed_origin_y,
  input  logic [15:0]  closed_origin_z,
  input  logic [3:0]   closed_shift_x,
  input  logic [3:0]   closed_shift_y,
  input  logic [3:0]   closed_shift_z,
  input  logic         closed_frame_end,
  input  logic [4:0]   closed_frame,
  input  logic [159:0] closed_histogram_x,
  input  logic [159:0] closed_histogram_y,
  input  logic [159:0] closed_histogram_z,
  output logic         closed_release,

  // pair A
  output logic         a_owned,
  output logic [1:0]   a_ce,
  output logic         a_we,
  output logic [7:0]   a_addr,
  output logic [63:0]  a_wdata,
  input  logic [63:0]  a_rdata0,
  input  logic [63:0]  a_rdata1,

  // pair B
  output logic         b_owned,
  output logic [1:0]   b_ce,
  output logic         b_we,
  output logic [7:0]   b_addr,
  output logic [63:0]  b_wdata,
  input  logic [63:0]  b_rdata0,
  input  logic [63:0]  b_rdata1,

  // sorted tile to scan
  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [9:0]   tile_points,
  output logic [15:0]  tile_origin_x,
  output logic [15:0]  tile_origin_y,
  output logic [15:0]  tile_origin_z,
  output logic [3:0]   tile_shift_x,
  output logic [3:0]   tile_shift_y,
  output logic [3:0]   tile_shift_z,
  output logic         tile_frame_end,
  output logic [4:0]   tile_frame,

  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    PREFIX,
    MOVE,
    DRAIN,
    HANDOFF
  } state_t;

  state_t     state;
  logic [1:0] pass;
  logic [3:0] bucket;
  logic [9:0] total;
  logic [9:0] read_index;
  logic       start;
  logic       issue;
  logic       pipeline_empty;

  assign start = state == IDLE && closed_valid && tile_ready;
  assign issue = state == MOVE && read_index != tile_points;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      a_owned <= 1'b0;
      b_owned <= 1'b0;
      closed_release <= 1'b0;
    end
    else begin
      closed_release <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREFIX;
            pass <= 2'd0;
            a_owned <= 1'b1;
            b_owned <= 1'b1;
          end
        end
        PREFIX: begin
          if (bucket == 4'd15)
            state <= MOVE;
        end
        MOVE: begin
          if (!issue)
            state <= DRAIN;
        end
        DRAIN: begin
          if (pipeline_empty) begin
            if (pass == 2'd2) begin
              state <= HANDOFF;
              a_owned <= 1'b0;
              closed_release <= 1'b1;
            end
            else begin
              state <= PREFIX;
              pass <= pass + 2'd1;
            end
          end
        end
        HANDOFF: begin
          if (tile_ready) begin
            state <= IDLE;
            b_owned <= 1'b0;
          end
        end
      endcase
    end
  end

  assign tile_valid = state == HANDOFF;
  assign busy = state != IDLE;

  // tile copy for scan
  always_ff @(posedge clk) begin
    if (start) begin
      tile_points <= closed_points;
      tile_origin_x <= closed_origin_x;
      tile_origin_y <= closed_origin_y;
      tile_origin_z <= closed_origin_z;
      tile_shift_x <= closed_shift_x;
      tile_shift_y <= closed_shift_y;
      tile_shift_z <= closed_shift_z;
      tile_frame_end <= closed_frame_end;
      tile_frame <= closed_frame;
    end
  end

  // bucket offsets from the pass's histogram
  logic [159:0] histogram;
  logic [9:0]   histogram_count;
  logic [9:0]   offsets [16];

  always_comb begin
    case (pass)
      2'd0: histogram = closed_histogram_x;
      2'd1: histogram = closed_histogram_y;
      default: histogram = closed_histogram_z;
    endcase
  end

  assign histogram_count = histogram[10*bucket +: 10];

  always_ff @(posedge clk) begin
    if (state == PREFIX) begin
      bucket <= bucket + 4'd1;
      total <= total + histogram_count;
    end
    else begin
      bucket <= '0;
      total <= '0;
    end
  end

  // source reads
  logic [1:0] read_ce;

  always_ff @(posedge clk) begin
    if (state == MOVE)
      read_index <= read_index + 10'(issue);
    else
      read_index <= '0;
  end

  assign read_ce = {issue & read_index[8], issue & ~read_index[8]};

  // read data, then the digit in two steps
  logic        fetch_valid;
  logic        fetch_macro;
  logic        point_valid;
  logic [63:0] point;
  logic        offset_valid;
  logic [63:0] offset_point;
  logic [16:0] offset;
  logic        digit_valid;
  logic [63:0] digit_point;
  logic [3:0]  digit;
  logic [15:0] coordinate;
  logic [15:0] origin;
  logic [3:0]  shift;
  logic [16:0] shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      point_valid <= 1'b0;
      offset_valid <= 1'b0;
      digit_valid <= 1'b0;
    end
    else begin
      fetch_valid <= issue;
      point_valid <= fetch_valid;
      offset_valid <= point_valid;
      digit_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      fetch_macro <= read_index[8];
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      if (pass == 2'd1)
        point <= fetch_macro ? b_rdata1 : b_rdata0;
      else
        point <= fetch_macro ? a_rdata1 : a_rdata0;
    end
  end

  // The pass's origin and shift are registered during the prefix sums to
  // keep the pass select out of the subtract path.
  always_ff @(posedge clk) begin
    if (state == PREFIX) begin
      case (pass)
        2'd0: begin
          origin <= tile_origin_x;
          shift <= tile_shift_x;
        end
        2'd1: begin
          origin <= tile_origin_y;
          shift <= tile_shift_y;
        end
        default: begin
          origin <= tile_origin_z;
          shift <= tile_shift_z;
        end
      endcase
    end
  end

  always_comb begin
    case (pass)
      2'd0: coordinate = point[15:0];
      2'd1: coordinate = point[31:16];
      default: coordinate = point[47:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      offset_point <= point;
      offset <= {coordinate[15], coordinate} - {origin[15], origin};
    end
  end

  assign shifted = $signed(offset) >>> shift;

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      digit_point <= offset_point;
      digit <= shifted[3:0];
    end
  end

  // The bucket offset is read, used as the write address and written back
  // plus one in the same cycle, so back-to-back points of one bucket need
  // no forwarding.
  logic [9:0]  target;
  logic [1:0]  write_ce;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  assign target = offsets[digit];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (state == PREFIX && bucket == 4'(index))
        offsets[index] <= total;
      else if (digit_valid && digit == 4'(index))
        offsets[index] <= target + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ce <= 2'b00;
    else
      write_ce <= {digit_valid & target[8], digit_valid & ~target[8]};
  end

  always_ff @(posedge clk) begin
    if (digit_valid) begin
      write_addr <= target[7:0];
      write_data <= digit_point;
    end
  end

  assign pipeline_empty = ~fetch_valid & ~point_valid & ~offset_valid & ~digit_valid & write_ce == 2'b00;

  // pair ports: pass 1 reads pair B and writes pair A, the others the reverse
  always_comb begin
    if (pass == 2'd1) begin
      a_ce = write_ce;
      a_we = 1'b1;
      a_addr = write_addr;
      b_ce = read_ce;
      b_we = 1'b0;
      b_addr = read_index[7:0];
    end
    else begin
      a_ce = read_ce;
      a_we = 1'b0;
      a_addr = read_index[7:0];
      b_ce = write_ce;
      b_we = 1'b1;
      b_addr = write_addr;
    end
  end

  assign a_wdata = write_data;
  assign b_wdata = write_data;

endmodule
