// Reference model of the voxel encoder, written from the interface specification
package vxe_model_pkg;

  import vxe_pkg::*;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] user;
    logic last;
  } vxe_record_t;

  // xorshift generator, so stimulus does not depend on the simulator's own
  class vxe_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // point fields

  function automatic logic [63:0] make_point(int x, int y, int z, int intensity, int flags);
    logic [63:0] point;
    point[15:0] = x[15:0];
    point[31:16] = y[15:0];
    point[47:32] = z[15:0];
    point[55:48] = intensity[7:0];
    point[63:56] = flags[7:0];
    return point;
  endfunction

  function automatic int point_x(logic [63:0] point);
    return int'($signed(point[15:0]));
  endfunction

  function automatic int point_y(logic [63:0] point);
    return int'($signed(point[31:16]));
  endfunction

  function automatic int point_z(logic [63:0] point);
    return int'($signed(point[47:32]));
  endfunction

  function automatic int point_intensity(logic [63:0] point);
    return int'(point[55:48]);
  endfunction

  // sector
  function automatic int lane_of(logic [63:0] point);
    int x;
    int y;
    int magnitude_x;
    int magnitude_y;
    x = point_x(point);
    y = point_y(point);
    magnitude_x = x < 0 ? -x : x;
    magnitude_y = y < 0 ? -y : y;
    return 4 * int'(y < 0) + 2 * int'(x < 0) + int'(magnitude_x > magnitude_y);
  endfunction

  function automatic int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // floor division for a positive divisor
  function automatic int floor_div(int sum, int count);
    int quotient;
    quotient = sum / count;
    if (sum % count != 0 && sum < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic logic [31:0] lane_word_mask(int index);
    if (index < 'h29)
      return 32'hFFFF_FFFF;
    if (index == 'h29)
      return 32'h0000_FFFF;
    if (index == 'h2A)
      return 32'h0000_0FFF;
    if (index == 'h30)
      return 32'hFFFF_FFFF;
    if (index == 'h31)
      return 32'h0000_000F;
    return 32'h0;
  endfunction

  // One version of a lane's configuration registers. Every write makes a new
  // version, so a frame can keep the range of versions it may have seen.
  class vxe_lane_config;
    logic [31:0] word [64];

    function new();
      foreach (word[i])
        word[i] = 32'h0;
    endfunction

    function vxe_lane_config copy();
      vxe_lane_config other;
      other = new();
      foreach (word[i])
        other.word[i] = word[i];
      return other;
    endfunction

    function void write(int index, logic [31:0] data);
      if (index == int'(LANE_GRID_COMMIT)) begin
        word['h2C] = word['h28];
        word['h2D] = word['h29];
        word['h2E] = word['h2A];
      end
      else if (index < 64 && lane_word_mask(index) != 0) begin
        word[index] = data & lane_word_mask(index);
      end
    endfunction

    // configuration words only; status words are kept by the model
    function logic [31:0] read(int index);
      if (index == int'(LANE_GRID_COMMIT) || index >= 64)
        return 32'h0;
      return word[index];
    endfunction

    function int weight(int output_index, int input_index);
      logic [31:0] packed_word;
      packed_word = word[2 * output_index + input_index / 4];
      return int'($signed(packed_word[8 * (input_index % 4) +: 8]));
    endfunction

    function int bias(int output_index);
      logic [31:0] packed_word;
      packed_word = word['h20 + output_index / 2];
      return int'($signed(packed_word[16 * (output_index % 2) +: 16]));
    endfunction

    function int origin_x();
      return int'($signed(word['h2C][15:0]));
    endfunction

    function int origin_y();
      return int'($signed(word['h2C][31:16]));
    endfunction

    function int origin_z();
      return int'($signed(word['h2D][15:0]));
    endfunction

    function int shift_x();
      return int'(word['h2E][3:0]);
    endfunction

    function int shift_y();
      return int'(word['h2E][7:4]);
    endfunction

    function int shift_z();
      return int'(word['h2E][11:8]);
    endfunction

    function int feature_shift(int index);
      return int'(word['h30][4 * index +: 4]);
    endfunction

    function int output_shift();
      return int'(word['h31][3:0]);
    endfunction

    function bit same_features(vxe_lane_config other);
      for (int index = 0; index < 'h28; index++)
        if (word[index] != other.word[index])
          return 0;
      return word['h30] == other.word['h30] && word['h31] == other.word['h31];
    endfunction

    function bit same_grid(vxe_lane_config other);
      return word['h2C] == other.word['h2C] && word['h2D] == other.word['h2D] && word['h2E] == other.word['h2E];
    endfunction
  endclass

  // One lane's share of a frame. The versions from first to last are every
  // configuration the frame may have met.
  class vxe_frame;
    int lane;
    int number;
    int first;
    int last;
  endclass

  class vxe_tile;
    int lane;
    int number;
    bit frame_end;
    logic [63:0] points[$];
    vxe_frame frame;
  endclass

  // A tile's records under one configuration version
  class vxe_result;
    int version;
    int drops;
    vxe_record_t records[$];
  endclass

  function automatic vxe_result tile_result(vxe_tile tile, vxe_lane_config setup, int version);
    vxe_result result;
    longint order[$];
    logic [63:0] stored[$];
    int keys[$];
    int digit_x;
    int digit_y;
    int digit_z;
    int start;
    result = new();
    result.version = version;
    result.drops = 0;

    // keys and drops
    foreach (tile.points[index]) begin
      digit_x = (point_x(tile.points[index]) - setup.origin_x()) >>> setup.shift_x();
      digit_y = (point_y(tile.points[index]) - setup.origin_y()) >>> setup.shift_y();
      digit_z = (point_z(tile.points[index]) - setup.origin_z()) >>> setup.shift_z();
      if (digit_x < 0 || digit_x > 15 || digit_y < 0 || digit_y > 15 || digit_z < 0 || digit_z > 15) begin
        result.drops++;
      end
      else begin
        keys.push_back(digit_z * 256 + digit_y * 16 + digit_x);
        stored.push_back(tile.points[index]);
      end
    end

    // empty tile
    if (stored.size() == 0) begin
      if (tile.frame_end) begin
        vxe_record_t empty;
        empty.data = '0;
        empty.user = '0;
        empty.user[2:0] = 3'(tile.lane);
        empty.user[USER_TILE_END_BIT] = 1'b1;
        empty.user[USER_FRAME_END_BIT] = 1'b1;
        empty.user[31:27] = 5'(tile.number);
        empty.last = 1'b1;
        result.records.push_back(empty);
      end
      return result;
    end

    // stable sort by key
    foreach (stored[index])
      order.push_back(longint'(keys[index]) * 1024 + longint'(index));
    order.sort();

    // one record per voxel
    start = 0;
    while (start < order.size()) begin
      int finish;
      int key;
      int count;
      int sum_x;
      int sum_y;
      int sum_z;
      int mean_x;
      int mean_y;
      int mean_z;
      int centre_x;
      int centre_y;
      int centre_z;
      int best [16];
      vxe_record_t record;

      key = int'(order[start] / 1024);
      finish = start + 1;
      while (finish < order.size() && order[finish] / 1024 == longint'(key))
        finish++;
      count = finish - start;

      // mean
      sum_x = 0;
      sum_y = 0;
      sum_z = 0;
      for (int position = start; position < finish; position++) begin
        logic [63:0] point;
        longint entry;
        int slot;
        entry = order[position];
        slot = int'(entry % 1024);
        point = stored[slot];
        sum_x = sum_x + point_x(point);
        sum_y = sum_y + point_y(point);
        sum_z = sum_z + point_z(point);
      end
      mean_x = floor_div(sum_x, count);
      mean_y = floor_div(sum_y, count);
      mean_z = floor_div(sum_z, count);

      // voxel centre
      centre_x = setup.origin_x() + ((key % 16) << setup.shift_x()) + ((1 << setup.shift_x()) >> 1);
      centre_y = setup.origin_y() + (((key / 16) % 16) << setup.shift_y()) + ((1 << setup.shift_y()) >> 1);
      centre_z = setup.origin_z() + ((key / 256) << setup.shift_z()) + ((1 << setup.shift_z()) >> 1);

      // features, linear layer and maximum
      foreach (best[j])
        best[j] = 0;
      for (int position = start; position < finish; position++) begin
        logic [63:0] point;
        int feature [8];
        longint entry;
        int slot;
        entry = order[position];
        slot = int'(entry % 1024);
        point = stored[slot];
        feature[0] = sat8((point_x(point) - mean_x) >>> setup.feature_shift(0));
        feature[1] = sat8((point_y(point) - mean_y) >>> setup.feature_shift(1));
        feature[2] = sat8((point_z(point) - mean_z) >>> setup.feature_shift(2));
        feature[3] = sat8((point_x(point) - centre_x) >>> setup.feature_shift(3));
        feature[4] = sat8((point_y(point) - centre_y) >>> setup.feature_shift(4));
        feature[5] = sat8((point_z(point) - centre_z) >>> setup.feature_shift(5));
        feature[6] = sat8((point_z(point) - setup.origin_z()) >>> setup.feature_shift(6));
        feature[7] = sat8(point_intensity(point) >> setup.feature_shift(7));
        for (int j = 0; j < 16; j++) begin
          int sum;
          int output_value;
          sum = setup.bias(j);
          for (int i = 0; i < 8; i++)
            sum = sum + setup.weight(j, i) * feature[i];
          output_value = sum > 0 ? sum : 0;
          output_value = output_value >> setup.output_shift();
          if (output_value > 65535)
            output_value = 65535;
          if (output_value > best[j])
            best[j] = output_value;
        end
      end

      // record
      record.data = '0;
      for (int j = 0; j < 16; j++)
        record.data[16 * j +: 16] = 16'(best[j]);
      record.user = '0;
      record.user[2:0] = 3'(tile.lane);
      record.user[14:3] = 12'(key);
      record.user[24:15] = 10'(count);
      record.user[USER_TILE_END_BIT] = finish == order.size();
      record.user[USER_FRAME_END_BIT] = finish == order.size() && tile.frame_end;
      record.user[31:27] = 5'(tile.number);
      record.last = finish == order.size();
      result.records.push_back(record);
      start = finish;
    end
    return result;
  endfunction

  // Distributor head, lanes' tiles and configuration history. The bench feeds
  // it every accepted beat and every configuration write, and takes closed
  // tiles from tiles[lane] in order.
  class vxe_model;
    vxe_lane_config history [LANES][$];
    int answered [LANES];
    int count [LANES];
    int frame_number;
    bit frame_open;
    vxe_tile open_tile [LANES];
    vxe_frame current [LANES];
    vxe_frame in_flight [LANES][$];
    vxe_tile tiles [LANES][$];

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        vxe_lane_config blank;
        blank = new();
        history[lane].push_back(blank);
        answered[lane] = 0;
      end
      reset_core();
    endfunction

    // core reset: configuration is kept
    function void reset_core();
      frame_number = 0;
      frame_open = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        count[lane] = 0;
        in_flight[lane].delete();
        tiles[lane].delete();
        open_tile[lane] = null;
        current[lane] = null;
      end
    endfunction

    function vxe_lane_config latest(int lane);
      return history[lane][history[lane].size() - 1];
    endfunction

    function int newest(int lane);
      return history[lane].size() - 1;
    endfunction

    // a write that the master has started; lanes is a mask
    function void issue_write(logic [7:0] lanes, int index, logic [31:0] data);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) begin
          vxe_lane_config next_version;
          next_version = latest(lane).copy();
          next_version.write(index, data);
          history[lane].push_back(next_version);
          foreach (in_flight[lane][position])
            in_flight[lane][position].last = newest(lane);
        end
      end
    endfunction

    function void answer_write(logic [7:0] lanes);
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          answered[lane] = newest(lane);
    endfunction

    function bit write_pending(int lane);
      return answered[lane] != newest(lane);
    endfunction

    local function void start_frame();
      frame_open = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        vxe_frame frame;
        frame = new();
        frame.lane = lane;
        frame.number = frame_number;
        frame.first = answered[lane];
        frame.last = newest(lane);
        current[lane] = frame;
        in_flight[lane].push_back(frame);
      end
    endfunction

    local function void add_point(int lane, logic [63:0] point);
      if (open_tile[lane] == null) begin
        open_tile[lane] = new();
        open_tile[lane].lane = lane;
      end
      open_tile[lane].points.push_back(point);
      count[lane]++;
    endfunction

    // tile-end marker to every lane
    local function void close_tiles(bit frame_end);
      for (int lane = 0; lane < LANES; lane++) begin
        vxe_tile tile;
        tile = open_tile[lane];
        if (tile == null) begin
          tile = new();
          tile.lane = lane;
        end
        tile.number = frame_number;
        tile.frame_end = frame_end;
        tile.frame = current[lane];
        tiles[lane].push_back(tile);
        open_tile[lane] = null;
        count[lane] = 0;
      end
    endfunction

    function void accept_beat(logic [127:0] data, logic [15:0] keep, logic last);
      int added [LANES];
      bit over;
      if (!keep[0] && !keep[8] && !last)
        return;
      if (!frame_open)
        start_frame();
      foreach (added[lane])
        added[lane] = 0;
      if (keep[0])
        added[lane_of(data[63:0])]++;
      if (keep[8])
        added[lane_of(data[127:64])]++;
      over = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (count[lane] + added[lane] > TILE_POINTS)
          over = 1;
      if (over)
        close_tiles(0);
      if (keep[0])
        add_point(lane_of(data[63:0]), data[63:0]);
      if (keep[8])
        add_point(lane_of(data[127:64]), data[127:64]);
      if (last) begin
        close_tiles(1);
        frame_open = 0;
        frame_number++;
      end
    endfunction

    // the lane's frame-end record has been seen
    function void retire_frame(int lane);
      if (in_flight[lane].size() != 0)
        void'(in_flight[lane].pop_front());
    endfunction
  endclass

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
  } vxe_beat_t;

  // Points for the bench and the beats that carry them. Mixed beats add
  // single points in either slot, idle beats, stray strobe bits and junk in
  // empty slots.
  class vxe_stimulus;
    vxe_random random;
    logic [63:0] points[$];
    vxe_beat_t beats[$];

    function new(int unsigned seed);
      random = new(seed);
    endfunction

    function logic [63:0] junk();
      return {random.next(), random.next()};
    endfunction

    function logic [63:0] voxel_point(vxe_lane_config setup, int key);
      int x;
      int y;
      int z;
      x = setup.origin_x() + ((key % 16) << setup.shift_x()) + random.range(0, (1 << setup.shift_x()) - 1);
      y = setup.origin_y() + (((key / 16) % 16) << setup.shift_y()) + random.range(0, (1 << setup.shift_y()) - 1);
      z = setup.origin_z() + ((key / 256) << setup.shift_z()) + random.range(0, (1 << setup.shift_z()) - 1);
      return make_point(x, y, z, random.range(0, 255), random.range(0, 255));
    endfunction

    function void add_voxel(vxe_lane_config setup, int key, int count);
      for (int index = 0; index < count; index++)
        points.push_back(voxel_point(setup, key));
    endfunction

    // distinct voxels of 1 to 2 * mean - 1 points, up to total points
    function void add_lane_points(vxe_lane_config setup, int total, int mean);
      bit used [4096];
      int placed;
      foreach (used[key])
        used[key] = 0;
      placed = 0;
      while (placed < total) begin
        int key;
        int count;
        key = random.range(0, 4095);
        while (used[key])
          key = (key + 1) % 4096;
        used[key] = 1;
        count = mean <= 1 ? 1 : random.range(1, 2 * mean - 1);
        if (count > total - placed)
          count = total - placed;
        add_voxel(setup, key, count);
        placed += count;
      end
    endfunction

    function void shuffle();
      for (int index = points.size() - 1; index > 0; index--) begin
        int other;
        logic [63:0] held;
        other = random.range(0, index);
        held = points[index];
        points[index] = points[other];
        points[other] = held;
      end
    endfunction

    function void push_beat(logic [127:0] data, logic [15:0] keep, logic last);
      vxe_beat_t beat;
      beat.data = data;
      beat.keep = keep;
      beat.last = last;
      beats.push_back(beat);
    endfunction

    function void send(bit last, bit mixed);
      int index;
      bit separate;
      separate = mixed && random.chance(40);
      index = 0;
      while (index < points.size()) begin
        logic [127:0] data;
        logic [15:0] keep;
        bit final_beat;
        if (mixed && random.chance(8)) begin
          keep = 16'(random.next()) & 16'hFEFE;
          push_beat({junk(), junk()}, keep, 1'b0);
        end
        if (index == points.size() - 1 || (mixed && random.chance(25))) begin
          if (mixed && random.chance(50)) begin
            data = {points[index], junk()};
            keep = (16'(random.next()) & 16'hFEFE) | 16'h0100;
          end
          else begin
            data = {mixed ? junk() : 64'h0, points[index]};
            keep = mixed ? (16'(random.next()) & 16'hFEFE) | 16'h0001 : 16'h00FF;
          end
          index += 1;
        end
        else begin
          data = {points[index + 1], points[index]};
          keep = mixed ? 16'(random.next()) | 16'h0101 : 16'hFFFF;
          index += 2;
        end
        final_beat = index >= points.size();
        push_beat(data, keep, last && final_beat && !separate);
      end
      if (last && (separate || points.size() == 0))
        push_beat({junk(), junk()}, mixed ? 16'(random.next()) & 16'hFEFE : 16'h0000, 1'b1);
      points.delete();
    endfunction
  endclass

endpackage
