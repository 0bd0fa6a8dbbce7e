// Lane ingest. Each FIFO entry passes four stages: capture, subtract, shift
// with the range check, and the pair A write with the histogram counts.
// Reading the first entry after a close opens the tile and copies the active
// grid. A marker closes the tile and hands it to scatter, and we read no
// further entry until scatter releases pair A.
module vxe_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FIFO head
  input  logic         head_valid,
  input  logic         head_marker,
  input  logic         head_frame_end,
  input  logic [63:0]  head_point,
  output logic         head_read,

  // active grid
  input  logic [15:0]  grid_origin_x,
  input  logic [15:0]  grid_origin_y,
  input  logic [15:0]  grid_origin_z,
  input  logic [3:0]   grid_shift_x,
  input  logic [3:0]   grid_shift_y,
  input  logic [3:0]   grid_shift_z,

  // pair A writes
  output logic [1:0]   a_ce,
  output logic [7:0]   a_addr,
  output logic [63:0]  a_wdata,

  // closed tile
  output logic         closed_valid,
  output logic [9:0]   closed_points,
  output logic [15:0]  closed_origin_x,
  output logic [15:0]  closed_origin_y,
  output logic [15:0]  closed_origin_z,
  output logic [3:0]   closed_shift_x,
  output logic [3:0]   closed_shift_y,
  output logic [3:0]   closed_shift_z,
  output logic         closed_frame_end,
  output logic [4:0]   closed_frame,
  output logic [159:0] closed_histogram_x,
  output logic [159:0] closed_histogram_y,
  output logic [159:0] closed_histogram_z,
  input  logic         closed_release,

  output logic         drop,
  output logic         busy
);

  logic tile_open;
  logic waiting;
  logic opening;

  assign head_read = head_valid & ~waiting;
  assign opening = head_read & ~tile_open;

  // tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      if (head_read)
        tile_open <= ~head_marker;
      if (head_read && head_marker)
        waiting <= 1'b1;
      else if (closed_release)
        waiting <= 1'b0;
    end
  end

  // grid copy
  logic grid_clk;

  vxe_clock_gate u_grid_gate (
    .clk         (clk),
    .enable      (opening),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    closed_origin_x <= grid_origin_x;
    closed_origin_y <= grid_origin_y;
    closed_origin_z <= grid_origin_z;
    closed_shift_x <= grid_shift_x;
    closed_shift_y <= grid_shift_y;
    closed_shift_z <= grid_shift_z;
  end

  // capture
  logic        capture_valid;
  logic        capture_marker;
  logic        capture_frame_end;
  logic [63:0] capture_point;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= head_read;
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      capture_marker <= head_marker;
      capture_frame_end <= head_frame_end;
      capture_point <= head_point;
    end
  end

  // subtract
  logic        offset_valid;
  logic        offset_marker;
  logic        offset_frame_end;
  logic [63:0] offset_point;
  logic [16:0] offset_x;
  logic [16:0] offset_y;
  logic [16:0] offset_z;

  always_ff @(posedge clk) begin
    if (!rst_n)
      offset_valid <= 1'b0;
    else
      offset_valid <= capture_valid;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      offset_marker <= capture_marker;
      offset_frame_end <= capture_frame_end;
      offset_point <= capture_point;
      offset_x <= {capture_point[15], capture_point[15:0]} - {closed_origin_x[15], closed_origin_x};
      offset_y <= {capture_point[31], capture_point[31:16]} - {closed_origin_y[15], closed_origin_y};
      offset_z <= {capture_point[47], capture_point[47:32]} - {closed_origin_z[15], closed_origin_z};
    end
  end

  // shift and range check
  logic [16:0] shifted_x;
  logic [16:0] shifted_y;
  logic [16:0] shifted_z;

  assign shifted_x = $signed(offset_x) >>> closed_shift_x;
  assign shifted_y = $signed(offset_y) >>> closed_shift_y;
  assign shifted_z = $signed(offset_z) >>> closed_shift_z;

  logic        digit_valid;
  logic        digit_marker;
  logic        digit_frame_end;
  logic        digit_keep;
  logic [63:0] digit_point;
  logic [3:0]  digit_x;
  logic [3:0]  digit_y;
  logic [3:0]  digit_z;

  always_ff @(posedge clk) begin
    if (!rst_n)
      digit_valid <= 1'b0;
    else
      digit_valid <= offset_valid;
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      digit_marker <= offset_marker;
      digit_frame_end <= offset_frame_end;
      digit_keep <= shifted_x[16:4] == '0 && shifted_y[16:4] == '0 && shifted_z[16:4] == '0;
      digit_point <= offset_point;
      digit_x <= shifted_x[3:0];
      digit_y <= shifted_y[3:0];
      digit_z <= shifted_z[3:0];
    end
  end

  // pair A write
  logic store;

  assign store = digit_valid & ~digit_marker & digit_keep;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_ce <= 2'b00;
    else
      a_ce <= {store & closed_points[8], store & ~closed_points[8]};
  end

  always_ff @(posedge clk) begin
    if (store) begin
      a_addr <= closed_points[7:0];
      a_wdata <= digit_point;
    end
  end

  // point count and histograms, cleared as the tile opens
  logic [9:0] histogram_x [16];
  logic [9:0] histogram_y [16];
  logic [9:0] histogram_z [16];

  always_ff @(posedge clk) begin
    if (opening)
      closed_points <= '0;
    else if (store)
      closed_points <= closed_points + 10'd1;
  end

  always_ff @(posedge clk) begin
    for (int bucket = 0; bucket < 16; bucket++) begin
      if (opening)
        histogram_x[bucket] <= '0;
      else if (store && digit_x == 4'(bucket))
        histogram_x[bucket] <= histogram_x[bucket] + 10'd1;

      if (opening)
        histogram_y[bucket] <= '0;
      else if (store && digit_y == 4'(bucket))
        histogram_y[bucket] <= histogram_y[bucket] + 10'd1;

      if (opening)
        histogram_z[bucket] <= '0;
      else if (store && digit_z == 4'(bucket))
        histogram_z[bucket] <= histogram_z[bucket] + 10'd1;
    end
  end

  for (genvar bucket = 0; bucket < 16; bucket++) begin : g_histogram
    assign closed_histogram_x[10*bucket+9:10*bucket] = histogram_x[bucket];
    assign closed_histogram_y[10*bucket+9:10*bucket] = histogram_y[bucket];
    assign closed_histogram_z[10*bucket+9:10*bucket] = histogram_z[bucket];
  end

  // drops
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop <= 1'b0;
    else
      drop <= digit_valid & ~digit_marker & ~digit_keep;
  end

  // close and frame number
  logic [4:0] frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
      frame <= '0;
    end
    else begin
      if (digit_valid && digit_marker) begin
        closed_valid <= 1'b1;
        if (digit_frame_end)
          frame <= frame + 5'd1;
      end
      else if (closed_release) begin
        closed_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (digit_valid && digit_marker) begin
      closed_frame_end <= digit_frame_end;
      closed_frame <= frame;
    end
  end

  assign busy = tile_open | waiting | capture_valid | offset_valid | digit_valid | a_ce[0] | a_ce[1];

endmodule
