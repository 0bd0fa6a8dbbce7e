// The scan unit reads a sorted tile from pair B twice, both times in index
// order. The sum pass adds up the points of each voxel and leaves the sums in
// the mean FIFO, where they are divided in place. The re-read pass follows and
// turns every point and its voxel's mean into the eight features for the
// linear unit. The re-read pass wins whenever both want the same macro.

module vxe_scan
  import vxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [9:0]  tile_points,
  input  logic [15:0] tile_origin_x,
  input  logic [15:0] tile_origin_y,
  input  logic [15:0] tile_origin_z,
  input  logic [3:0]  tile_shift_x,
  input  logic [3:0]  tile_shift_y,
  input  logic [3:0]  tile_shift_z,
  input  logic        tile_frame_end,
  input  logic [4:0]  tile_frame,

  output logic [1:0]  b_ce,
  output logic [7:0]  b_addr0,
  output logic [7:0]  b_addr1,
  input  logic [63:0] b_rdata0,
  input  logic [63:0] b_rdata1,

  input  logic [31:0] feature_shift,

  output logic        ft_valid,
  input  logic        ft_ready,
  output logic [63:0] ft_features,
  output logic        ft_voxel_last,
  output logic [11:0] ft_key,
  output logic [9:0]  ft_count,
  output logic        ft_tile_last,
  output logic        ft_frame_end,
  output logic [4:0]  ft_frame,
  output logic        ft_empty,
  output logic        busy
);

  function automatic logic [7:0] saturate(input logic [16:0] value, input logic [3:0] shift);
    logic signed [16:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 17'sd127)
      return 8'd127;
    else if (shifted < -17'sd128)
      return 8'h80;
    else
      return shifted[7:0];
  endfunction

  // The point lies inside its voxel, so its offset from the voxel centre is
  // the low bits of its offset from the origin, less half a voxel. That is
  // those bits sign-extended from the top one, with the top one inverted.
  function automatic logic [16:0] centre_offset(input logic [16:0] offset, input logic [3:0] shift);
    logic top;
    logic [16:0] result;
    top = offset[{1'b0, shift - 4'd1}];
    for (int i = 0; i < 17; i++) begin
      if (shift == 4'd0)
        result[i] = 1'b0;
      else if (i < int'(shift) - 1)
        result[i] = offset[i];
      else
        result[i] = !top;
    end
    return result;
  endfunction

  // tile registers
  logic        active;
  logic [9:0]  points;
  logic [9:0]  last_index;
  logic [15:0] origin [3];
  logic [3:0]  grid_shift [3];
  logic        frame_end;
  logic [4:0]  frame;
  logic        tile_take;
  logic        tile_empty;
  logic        tile_finish;

  assign tile_ready = !active;
  assign tile_take = tile_valid && !active;
  assign tile_empty = tile_points == 10'd0 && tile_frame_end;
  assign tile_finish = ft_valid && ft_ready && ft_tile_last;
  assign busy = active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (tile_take)
      active <= tile_points != 10'd0 || tile_frame_end;
    else if (tile_finish)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (tile_take) begin
      points <= tile_points;
      last_index <= tile_points - 10'd1;
      origin[0] <= tile_origin_x;
      origin[1] <= tile_origin_y;
      origin[2] <= tile_origin_z;
      grid_shift[0] <= tile_shift_x;
      grid_shift[1] <= tile_shift_y;
      grid_shift[2] <= tile_shift_z;
      frame_end <= tile_frame_end;
      frame <= tile_frame;
    end
  end

  // mean FIFO
  logic               push;
  logic [2:0]         free_slots;
  logic [1:0]         reread_slot;
  logic               head_done;
  logic [9:0]         head_count;
  logic [1:0]         point_slot;
  logic [15:0]        mean [3];
  logic               retire;
  logic [1:0]         diff_slot;
  logic [11:0]        retire_key;
  logic [9:0]         retire_count;
  logic               acc_valid;
  logic [11:0]        acc_key;
  logic [24:0]        acc_sum [3];
  logic [9:0]         acc_count;

  vxe_mean_fifo u_mean_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_sum_x   (acc_sum[0]),
    .push_sum_y   (acc_sum[1]),
    .push_sum_z   (acc_sum[2]),
    .push_count   (acc_count),
    .push_key     (acc_key),
    .free_slots   (free_slots),
    .head_slot    (reread_slot),
    .head_done    (head_done),
    .head_count   (head_count),
    .mean_slot    (point_slot),
    .mean_x       (mean[0]),
    .mean_y       (mean[1]),
    .mean_z       (mean[2]),
    .retire       (retire),
    .retire_slot  (diff_slot),
    .retire_key   (retire_key),
    .retire_count (retire_count)
  );

  // read issue
  logic [9:0] sum_index;
  logic       sum_more;
  logic       sum_go;
  logic [2:0] pushes_ahead;
  logic [9:0] reread_index;
  logic [9:0] reread_position;
  logic [1:0] reread_credit;
  logic       reread_go;
  logic       reread_voxel_last;
  logic       reread_tile_last;
  logic       feature_pop;
  logic       feature_pop_point;
  logic       sum_issue_valid;
  logic       sum_read_valid;
  logic       sum_point_valid;
  logic       sum_key_valid;
  logic       boundary;

  assign sum_more = active && sum_index != points;
  assign reread_go = active && head_done && reread_credit != 2'd0;
  assign reread_voxel_last = reread_position == head_count;
  assign reread_tile_last = reread_index == last_index;

  // Each point still on its way to the accumulator can close one voxel, so
  // the sum pass reads only while every such voxel has a slot waiting.
  assign pushes_ahead = 3'(sum_issue_valid) + 3'(sum_read_valid) + 3'(sum_point_valid) + 3'(sum_key_valid && boundary && acc_valid);
  assign sum_go = sum_more && free_slots > pushes_ahead && !(reread_go && reread_index[8] == sum_index[8]);

  always_ff @(posedge clk) begin
    if (tile_take)
      sum_index <= '0;
    else if (sum_go)
      sum_index <= sum_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_slot <= '0;
      reread_credit <= 2'd2;
    end else begin
      if (reread_go && reread_voxel_last)
        reread_slot <= reread_slot + 1'b1;
      reread_credit <= reread_credit - 2'(reread_go) + 2'(feature_pop_point);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_take) begin
      reread_index <= '0;
      reread_position <= 10'd1;
    end else if (reread_go) begin
      reread_index <= reread_index + 1'b1;
      reread_position <= reread_voxel_last ? 10'd1 : reread_position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ce <= '0;
    end else begin
      b_ce[0] <= (reread_go && !reread_index[8]) || (sum_go && !sum_index[8]);
      b_ce[1] <= (reread_go && reread_index[8]) || (sum_go && sum_index[8]);
    end
  end

  always_ff @(posedge clk) begin
    b_addr0 <= (reread_go && !reread_index[8]) ? reread_index[7:0] : sum_index[7:0];
    b_addr1 <= (reread_go && reread_index[8]) ? reread_index[7:0] : sum_index[7:0];
  end

  // sum pass
  logic        sum_issue_macro;
  logic        sum_read_macro;
  logic [47:0] sum_point;
  logic [11:0] point_key;
  logic [11:0] sum_key;
  logic [47:0] sum_coords;
  logic        flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_issue_valid <= 1'b0;
      sum_read_valid <= 1'b0;
      sum_point_valid <= 1'b0;
      sum_key_valid <= 1'b0;
    end else begin
      sum_issue_valid <= sum_go;
      sum_read_valid <= sum_issue_valid;
      sum_point_valid <= sum_read_valid;
      sum_key_valid <= sum_point_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_issue_macro <= sum_index[8];
    sum_read_macro <= sum_issue_macro;
    sum_point <= sum_read_macro ? b_rdata1[47:0] : b_rdata0[47:0];
    sum_key <= point_key;
    sum_coords <= sum_point;
  end

  for (genvar a = 0; a < 3; a++) begin : g_digit
    logic [16:0] offset;
    logic [16:0] scaled;

    assign offset = {sum_point[16*a+15], sum_point[16*a +: 16]} - {origin[a][15], origin[a]};
    assign scaled = offset >> grid_shift[a];
    assign point_key[4*a +: 4] = scaled[3:0];
  end

  // segment accumulate, the single-cycle loop
  assign boundary = !acc_valid || sum_key != acc_key;
  assign flush = acc_valid && !sum_more && !sum_issue_valid && !sum_read_valid && !sum_point_valid && !sum_key_valid && free_slots != 3'd0;
  assign push = (sum_key_valid && boundary && acc_valid) || flush;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_valid <= 1'b0;
    else if (sum_key_valid)
      acc_valid <= 1'b1;
    else if (flush)
      acc_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sum_key_valid) begin
      acc_key <= sum_key;
      acc_count <= boundary ? 10'd1 : acc_count + 1'b1;
      for (int a = 0; a < 3; a++) begin
        if (boundary)
          acc_sum[a] <= 25'($signed(sum_coords[16*a +: 16]));
        else
          acc_sum[a] <= acc_sum[a] + 25'($signed(sum_coords[16*a +: 16]));
      end
    end
  end

  // re-read pass
  logic        issue_valid;
  logic        read_valid;
  logic        point_valid;
  logic        diff_valid;
  logic        issue_macro;
  logic        read_macro;
  logic [3:0]  issue_tag;
  logic [3:0]  read_tag;
  logic [3:0]  point_tag;
  logic [55:0] point_data;
  logic        diff_voxel_last;
  logic        diff_tile_last;
  logic [16:0] mean_diff [3];
  logic [16:0] origin_diff [3];
  logic [7:0]  intensity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      point_valid <= 1'b0;
      diff_valid <= 1'b0;
    end else begin
      issue_valid <= reread_go;
      read_valid <= issue_valid;
      point_valid <= read_valid;
      diff_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_macro <= reread_index[8];
    issue_tag <= {reread_slot, reread_voxel_last, reread_tile_last};
    read_macro <= issue_macro;
    read_tag <= issue_tag;
    point_data <= read_macro ? b_rdata1[55:0] : b_rdata0[55:0];
    point_tag <= read_tag;
    {diff_slot, diff_voxel_last, diff_tile_last} <= point_tag;
    intensity <= point_data[55:48];
    for (int a = 0; a < 3; a++) begin
      mean_diff[a] <= {point_data[16*a+15], point_data[16*a +: 16]} - {mean[a][15], mean[a]};
      origin_diff[a] <= {point_data[16*a+15], point_data[16*a +: 16]} - {origin[a][15], origin[a]};
    end
  end

  assign point_slot = point_tag[3:2];
  assign retire = diff_valid && diff_voxel_last;

  // features
  logic [63:0] features;
  logic [7:0]  scaled_intensity;

  assign scaled_intensity = intensity >> feature_shift[31:28];

  for (genvar a = 0; a < 3; a++) begin : g_feature
    assign features[8*a +: 8] = saturate(mean_diff[a], feature_shift[4*a +: 4]);
    assign features[8*a+24 +: 8] = saturate(centre_offset(origin_diff[a], grid_shift[a]), feature_shift[4*a+12 +: 4]);
  end

  assign features[55:48] = saturate(origin_diff[2], feature_shift[27:24]);
  assign features[63:56] = scaled_intensity[7] ? 8'd127 : scaled_intensity;

  // Two-entry feature buffer. The re-read pass holds a credit for every entry
  // it may fill, so a point read from pair B always finds room.
  logic        buffer_push;
  logic [1:0]  buffer_used;
  logic        buffer_write;
  logic        buffer_read;
  logic [63:0] buffer_features [2];
  logic [11:0] buffer_key [2];
  logic [9:0]  buffer_count [2];
  logic [1:0]  buffer_voxel_last;
  logic [1:0]  buffer_tile_last;
  logic [1:0]  buffer_empty;

  assign buffer_push = diff_valid || (tile_take && tile_empty);
  assign feature_pop = ft_valid && ft_ready;
  assign feature_pop_point = feature_pop && !ft_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_used <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      buffer_used <= buffer_used + 2'(buffer_push) - 2'(feature_pop);
      if (buffer_push)
        buffer_write <= !buffer_write;
      if (feature_pop)
        buffer_read <= !buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_features[buffer_write] <= diff_valid ? features : '0;
      buffer_key[buffer_write] <= diff_valid ? retire_key : '0;
      buffer_count[buffer_write] <= diff_valid ? retire_count : '0;
      buffer_voxel_last[buffer_write] <= diff_valid && diff_voxel_last;
      buffer_tile_last[buffer_write] <= !diff_valid || diff_tile_last;
      buffer_empty[buffer_write] <= !diff_valid;
    end
  end

  assign ft_valid = buffer_used != 2'd0;
  assign ft_features = buffer_features[buffer_read];
  assign ft_voxel_last = buffer_voxel_last[buffer_read];
  assign ft_key = buffer_key[buffer_read];
  assign ft_count = buffer_count[buffer_read];
  assign ft_tile_last = buffer_tile_last[buffer_read];
  assign ft_empty = buffer_empty[buffer_read];
  assign ft_frame_end = frame_end;
  assign ft_frame = frame;

endmodule
