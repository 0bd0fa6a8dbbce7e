// Self-checking top-level testbench of the voxel encoder
module vxe_top_tb;

  import vxe_pkg::*;
  import vxe_model_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int READY_CYCLES = 8;
  localparam int MEAN_CYCLES = 40;

  // The one-point tile starts its re-read a few cycles after its sum pass,
  // and this much of that pipeline is allowed on top of the mean's latency.
  localparam int MEAN_MARGIN = 16;

  // A domain's ready and valid outputs are 0 from the second edge after its
  // reset port falls. When the configuration side learns of a core reset is
  // not given, so a lane access taken within a few edges of it may still
  // come back SLVERR.
  localparam int RESET_EDGES = 2;
  localparam int LANE_ACCESS_GRACE = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CHANNEL_IDLE = 0;
  localparam int CHANNEL_ADDRESS = 1;
  localparam int CHANNEL_RESPONSE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;

  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_BOTH = 3;

  // ports

  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [127:0] pts_tdata;
  logic [15:0] pts_tkeep;
  logic pts_tlast;
  logic pts_tvalid;
  logic pts_tready;
  logic [255:0] rec_tdata;
  logic [31:0] rec_tuser;
  logic rec_tlast;
  logic rec_tvalid;
  logic rec_tready;
  logic [15:0] cfg_awaddr;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [15:0] cfg_araddr;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready;
  logic cfg_irq;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  vxe_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .pts_tdata(pts_tdata),
    .pts_tkeep(pts_tkeep),
    .pts_tlast(pts_tlast),
    .pts_tvalid(pts_tvalid),
    .pts_tready(pts_tready),
    .rec_tdata(rec_tdata),
    .rec_tuser(rec_tuser),
    .rec_tlast(rec_tlast),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_irq(cfg_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks with aligned rising edges

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_cfg = 1'b0;

    // Both resets fall after time 0, so that a random start still sees the
    // falling edge that asserts the synchronizers at once.
    #(period_ns * 0.25ns);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(period_ns * 0.25ns);

    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns * 0.5ns);
      clk_core = 1'b0;
      #(period_ns * 0.5ns);
    end
  end

  // bench state

  vxe_model model;
  vxe_stimulus generator;
  vxe_random stimulus;
  vxe_random timing;
  string test_name;
  int seed;
  longint cycle;
  int errors;
  bit started;
  longint watchdog_limit;

  // resets
  int core_low;
  int cfg_low;
  longint core_release_cycle;
  longint cfg_release_cycle;
  int core_reset_left;
  int cfg_reset_left;
  int reset_request;
  longint reset_at;
  int reset_at_kind;
  int arm_reset_kind;
  int arm_reset_offset;

  // point stream
  bit stream_clear;
  int gap_percent;
  longint beats_accepted;
  longint last_tlast_cycle;
  bit first_beat_pending;
  longint first_beat_cycle;
  longint stalled_cycles;

  // record stream
  int ready_mode;
  int ready_percent;
  int ready_stretch;
  int ready_stretch_limit;
  logic [255:0] held_data;
  logic [31:0] held_user;
  logic held_last;
  bit held_valid;
  longint records_seen;

  // scoreboard
  vxe_tile active_tile [LANES];
  vxe_result candidates [LANES][$];
  bit alive [LANES][$];
  int position [LANES];
  int floor_version [LANES];
  bit loose [LANES];
  int loose_number [LANES];
  int loose_key [LANES];
  bit broken [LANES];
  int drops [LANES];
  bit drops_known [LANES];
  int frame_ends [LANES];
  int tile_ends [LANES];
  bit mid_tile [LANES];

  // how much was checked less than fully
  int several_grid_tiles;
  int loose_frames;
  longint unchecked_records;
  int fair_lanes_checked;
  int fair_least;
  int sweep_okay;
  int sweep_slverr;
  int sweep_abandoned;

  // figures
  longint last_tile_end [LANES];
  longint interval_max;

  // progress of every busy lane under back-pressure
  bit fair_check;
  int fair_total;
  int fair_count [LANES];
  bit fair_busy [LANES];
  bit fair_ended [LANES];

  // configuration master
  int write_state;
  bit write_request;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_order;
  bit write_together;
  int write_lag;
  int write_delay;
  int write_wait;
  logic [7:0] write_lanes;
  int write_expect;
  int response_wait;
  int write_finished;
  logic [1:0] write_response;
  bit write_abandoned;
  longint write_raised_cycle;
  longint write_taken_cycle;

  int read_state;
  bit read_request;
  logic [15:0] read_address;
  int read_delay;
  int read_expect;
  bit read_compare;
  logic [31:0] read_expected;
  string read_name;
  int read_wait;
  int read_finished;
  logic [1:0] read_response;
  logic [31:0] read_value;
  bit read_abandoned;
  longint read_raised_cycle;
  longint read_taken_cycle;

  // configuration slave as seen from outside
  bit write_outstanding;
  bit read_outstanding;
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void case_start(string name);
    $display("CASE %s (cycle %0d)", name, cycle);
  endfunction

  function automatic string describe(logic [31:0] user);
    return $sformatf("lane %0d key %03h count %0d tile_end %0d frame_end %0d frame %0d", user[2:0], user[14:3], user[24:15], user[25], user[26], user[31:27]);
  endfunction

  function automatic string difference(logic [255:0] expected, logic [255:0] seen);
    string text;
    text = "";
    for (int j = 0; j < 16; j++)
      if (expected[16 * j +: 16] != seen[16 * j +: 16])
        text = {text, $sformatf(" feature %0d expected %0d seen %0d;", j, expected[16 * j +: 16], seen[16 * j +: 16])};
    return text;
  endfunction

  // addresses

  function automatic logic [15:0] lane_address(int lane, int index);
    return 16'(32'h1000 * (lane + 1) + 4 * index);
  endfunction

  function automatic logic [15:0] broadcast_address(int index);
    return 16'(32'hF000 + 4 * index);
  endfunction

  function automatic bit is_lane_address(logic [15:0] address);
    return (address >= 16'h1000 && address < 16'h9000) || address >= 16'hF000;
  endfunction

  function automatic logic [7:0] lane_targets(logic [15:0] address, logic [3:0] strobe);
    if (strobe != 4'hF)
      return 8'h00;
    if (address >= 16'h1000 && address < 16'h9000)
      return 8'(1 << (int'(address[15:12]) - 1));
    if (address >= 16'hF000)
      return 8'hFF;
    return 8'h00;
  endfunction

  // scoreboard

  function automatic bit features_fixed(vxe_frame frame);
    for (int version = frame.first + 1; version <= frame.last; version++)
      if (!model.history[frame.lane][version].same_features(model.history[frame.lane][frame.first]))
        return 0;
    return 1;
  endfunction

  function automatic void start_loose(int lane, vxe_tile tile);
    loose_frames++;
    loose[lane] = 1;
    loose_number[lane] = tile.number;
    loose_key[lane] = -1;
    drops_known[lane] = 0;
  endfunction

  // Takes the lane's next closed tile and its records under every grid the
  // tile may have used. Tiles that give no record under any grid are passed.
  function automatic bit open_next_tile(int lane);
    forever begin
      vxe_tile tile;
      int first;
      int silent;
      if (model.tiles[lane].size() == 0) begin
        fail($sformatf("lane %0d sent a record that no closed tile accounts for", lane));
        broken[lane] = 1;
        return 0;
      end
      tile = model.tiles[lane].pop_front();
      candidates[lane].delete();
      alive[lane].delete();
      first = tile.frame.first > floor_version[lane] ? tile.frame.first : floor_version[lane];
      if (first > tile.frame.last)
        first = tile.frame.last;
      for (int version = first; version <= tile.frame.last; version++) begin
        if (version == first || !model.history[lane][version].same_grid(model.history[lane][version - 1])) begin
          candidates[lane].push_back(tile_result(tile, model.history[lane][version], version));
          alive[lane].push_back(1'b1);
        end
      end
      silent = 0;
      foreach (candidates[lane][index])
        if (candidates[lane][index].records.size() == 0)
          silent++;
      if (silent == candidates[lane].size()) begin
        drops[lane] += candidates[lane][0].drops;
        foreach (candidates[lane][index])
          if (candidates[lane][index].drops != candidates[lane][0].drops)
            drops_known[lane] = 0;
        continue;
      end
      if (silent != 0) begin
        start_loose(lane, tile);
        return 1;
      end
      if (candidates[lane].size() > 1)
        several_grid_tiles++;
      active_tile[lane] = tile;
      position[lane] = 0;
      return 1;
    end
  endfunction

  // records of a frame that met a grid commit in a way no tile order can place
  function automatic void score_loose(int lane, logic [255:0] data, logic [31:0] user);
    if (int'(user[31:27]) != loose_number[lane] % 32)
      fail($sformatf("lane %0d frame %0d (grid changed in flight): record of another frame: %s", lane, loose_number[lane], describe(user)));
    if (user[24:15] == 0) begin
      if (user[14:3] != 0 || data != 0 || !user[25] || !user[26])
        fail($sformatf("lane %0d: malformed empty record: %s", lane, describe(user)));
    end
    else if (int'(user[14:3]) <= loose_key[lane]) begin
      fail($sformatf("lane %0d: keys out of order within a tile: %s", lane, describe(user)));
    end
    loose_key[lane] = int'(user[14:3]);
    if (user[25])
      loose_key[lane] = -1;
    if (user[26]) begin
      while (model.tiles[lane].size() != 0 && model.tiles[lane][0].number == loose_number[lane])
        void'(model.tiles[lane].pop_front());
      loose[lane] = 0;
      frame_ends[lane]++;
      model.retire_frame(lane);
    end
  endfunction

  function automatic void score(logic [255:0] data, logic [31:0] user, logic last);
    int lane;
    bit check_data;
    bit matched;
    bit was_alive [$];
    vxe_tile tile;
    lane = int'(user[2:0]);
    records_seen++;

    // stream rules
    if (last != user[USER_TILE_END_BIT])
      fail($sformatf("rec_tlast %0d differs from the tile-end bit: %s", last, describe(user)));
    if (user[USER_FRAME_END_BIT] && !user[USER_TILE_END_BIT])
      fail($sformatf("frame end without tile end: %s", describe(user)));

    // figures and progress
    if (user[USER_TILE_END_BIT]) begin
      tile_ends[lane]++;
      if (last_tile_end[lane] >= 0 && cycle - last_tile_end[lane] > interval_max)
        interval_max = cycle - last_tile_end[lane];
      last_tile_end[lane] = cycle;
    end
    if (fair_check) begin
      fair_count[lane]++;
      fair_total++;
      if (user[USER_TILE_END_BIT])
        fair_ended[lane] = 1;
    end
    mid_tile[lane] = !user[USER_TILE_END_BIT];

    if (broken[lane])
      return;
    if (loose[lane]) begin
      score_loose(lane, data, user);
      return;
    end
    if (active_tile[lane] == null) begin
      if (!open_next_tile(lane))
        return;
      if (loose[lane]) begin
        score_loose(lane, data, user);
        return;
      end
    end

    // compare with every grid still possible for this tile
    tile = active_tile[lane];
    check_data = features_fixed(tile.frame);
    if (!check_data)
      unchecked_records++;
    matched = 0;
    foreach (alive[lane][index])
      was_alive.push_back(alive[lane][index]);
    foreach (candidates[lane][index]) begin
      if (alive[lane][index]) begin
        if (position[lane] >= candidates[lane][index].records.size())
          alive[lane][index] = 0;
        else if (candidates[lane][index].records[position[lane]].user != user)
          alive[lane][index] = 0;
        else if (candidates[lane][index].records[position[lane]].last != last)
          alive[lane][index] = 0;
        else if (check_data && candidates[lane][index].records[position[lane]].data != data)
          alive[lane][index] = 0;
        else
          matched = 1;
      end
    end
    if (!matched) begin
      foreach (candidates[lane][index]) begin
        if (was_alive[index]) begin
          vxe_result result;
          result = candidates[lane][index];
          if (position[lane] >= result.records.size()) begin
            fail($sformatf("lane %0d frame %0d: record %0d of a tile that has %0d: %s", lane, tile.number, position[lane], result.records.size(), describe(user)));
          end
          else begin
            fail($sformatf("lane %0d frame %0d record %0d of tile: expected %s, seen %s;%s", lane, tile.number, position[lane], describe(result.records[position[lane]].user), describe(user), check_data ? difference(result.records[position[lane]].data, data) : ""));
          end
          break;
        end
      end
      broken[lane] = 1;
      return;
    end
    position[lane]++;

    // tile done: keep the first grid that fits
    if (user[USER_TILE_END_BIT]) begin
      foreach (candidates[lane][index]) begin
        if (alive[lane][index]) begin
          floor_version[lane] = candidates[lane][index].version;
          drops[lane] += candidates[lane][index].drops;
          break;
        end
      end
      if (tile.frame_end) begin
        frame_ends[lane]++;
        model.retire_frame(lane);
      end
      active_tile[lane] = null;
    end
  endfunction

  function automatic void scoreboard_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      active_tile[lane] = null;
      candidates[lane].delete();
      alive[lane].delete();
      position[lane] = 0;
      loose[lane] = 0;
      drops[lane] = 0;
      drops_known[lane] = 1;
      frame_ends[lane] = 0;
      tile_ends[lane] = 0;
      mid_tile[lane] = 0;
      last_tile_end[lane] = -1;
    end
  endfunction

  // Every frame ends with a frame-end tile, which always gives a record, so
  // no tile left in the queue can be a silent one.
  function automatic bit scoreboard_empty();
    if (generator.beats.size() != 0 || pts_tvalid)
      return 0;
    for (int lane = 0; lane < LANES; lane++)
      if (!broken[lane] && (active_tile[lane] != null || loose[lane] || model.tiles[lane].size() != 0))
        return 0;
    return 1;
  endfunction

  function automatic void measure_start();
    interval_max = 0;
    for (int lane = 0; lane < LANES; lane++)
      last_tile_end[lane] = -1;
  endfunction

  function automatic void fair_window();
    for (int lane = 0; lane < LANES; lane++) begin
      if (fair_busy[lane] && mid_tile[lane] && !fair_ended[lane]) begin
        fair_lanes_checked++;
        if (fair_count[lane] < fair_least)
          fair_least = fair_count[lane];
      end
      if (fair_busy[lane] && mid_tile[lane] && !fair_ended[lane] && fair_count[lane] < 12)
        fail($sformatf("lane %0d was busy but got only %0d of %0d records under back-pressure", lane, fair_count[lane], fair_total));
      fair_busy[lane] = mid_tile[lane];
      fair_ended[lane] = 0;
      fair_count[lane] = 0;
    end
    fair_total = 0;
  endfunction

  // every sampled check, the handshakes and every driven input, in one
  // process so that each edge sees the values from before it

  always @(posedge clk_core) begin
    bit cfg_edge;
    bit cfg_releasing;
    cfg_edge = clk_cfg;
    cycle++;
    cfg_releasing = 0;

    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // core reset as seen at this edge
    if (!rst_core_n) begin
      if (core_low == 0) begin
        model.reset_core();
        scoreboard_reset();
      end
      core_low++;
      if (core_low > RESET_EDGES && pts_tready)
        fail("pts_tready is 1 during a core reset");
      if (core_low > RESET_EDGES && rec_tvalid)
        fail("rec_tvalid is 1 during a core reset");
    end
    else begin
      if (core_low != 0) begin
        core_release_cycle = cycle;
        first_beat_pending = 1;
      end
      core_low = 0;
    end

    // point stream
    if (started && rst_core_n && pts_tvalid && !pts_tready)
      stalled_cycles++;
    if (started && rst_core_n && pts_tvalid && pts_tready) begin
      model.accept_beat(pts_tdata, pts_tkeep, pts_tlast);
      beats_accepted++;
      if (first_beat_pending)
        first_beat_cycle = cycle;
      first_beat_pending = 0;
      if (pts_tlast)
        last_tlast_cycle = cycle;
    end

    // record stream
    if (started && rst_core_n && core_low == 0) begin
      if (held_valid && (!rec_tvalid || rec_tdata != held_data || rec_tuser != held_user || rec_tlast != held_last))
        fail("a record changed or was withdrawn before rec_tready took it");
      if (rec_tvalid && rec_tready) begin
        score(rec_tdata, rec_tuser, rec_tlast);
        if (fair_check && fair_total >= 128)
          fair_window();
      end
    end
    held_valid = rst_core_n && rec_tvalid && !rec_tready;
    held_data = rec_tdata;
    held_user = rec_tuser;
    held_last = rec_tlast;

    // configuration port, on clk_cfg edges
    if (cfg_edge) begin
      if (!rst_cfg_n) begin
        if (cfg_low == 0) begin
          if (write_state != CHANNEL_IDLE) begin
            write_abandoned = 1;
            write_finished++;
            write_state = CHANNEL_IDLE;
          end
          if (read_state != CHANNEL_IDLE) begin
            read_abandoned = 1;
            read_finished++;
            read_state = CHANNEL_IDLE;
          end
          write_outstanding = 0;
          read_outstanding = 0;
        end
        cfg_low++;
        if (cfg_low > RESET_EDGES && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
          fail($sformatf("AXI4-Lite ready or valid is 1 during a configuration reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)", cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
        if (cfg_low > RESET_EDGES + 1 && cfg_irq)
          fail("cfg_irq is 1 during a configuration reset");
        cfg_awvalid <= 1'b0;
        cfg_wvalid <= 1'b0;
        cfg_bready <= 1'b0;
        cfg_arvalid <= 1'b0;
        cfg_rready <= 1'b0;
        previous_bvalid = 0;
        previous_rvalid = 0;
      end
      else begin
        if (cfg_low != 0)
          cfg_release_cycle = cycle;
        cfg_low = 0;
        if (started)
          cfg_checks();
        if (write_state != CHANNEL_IDLE && cycle - write_raised_cycle > 3000) begin
          fail($sformatf("no response to the write of %08h to %04h", write_data, write_address));
          cfg_awvalid <= 1'b0;
          cfg_wvalid <= 1'b0;
          write_abandoned = 1;
          write_finished++;
          write_state = CHANNEL_IDLE;
        end
        if (read_state != CHANNEL_IDLE && cycle - read_raised_cycle > 3000) begin
          fail($sformatf("no response to the read of %04h", read_address));
          cfg_arvalid <= 1'b0;
          read_abandoned = 1;
          read_finished++;
          read_state = CHANNEL_IDLE;
        end
        write_channel();
        read_channel();
      end
    end

    // resets driven by the bench
    if (reset_request != 0) begin
      reset_at = cycle;
      reset_at_kind = reset_request;
      reset_request = 0;
    end
    if (reset_at_kind != 0 && cycle >= reset_at) begin
      if (reset_at_kind != RESET_CFG) begin
        rst_core_n <= 1'b0;
        core_reset_left = CORE_RESET_CYCLES;
      end
      if (reset_at_kind != RESET_CORE) begin
        rst_cfg_n <= 1'b0;
        cfg_reset_left = 2 * CFG_RESET_CYCLES;
      end
      reset_at_kind = 0;
    end
    else begin
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0)
          rst_core_n <= 1'b1;
      end
      if (cfg_reset_left > 0) begin
        cfg_reset_left--;
        if (cfg_reset_left == 0) begin
          rst_cfg_n <= 1'b1;
          cfg_releasing = 1;
        end
      end
    end

    // a request waiting at a configuration release is offered at once
    if (cfg_releasing && !cfg_edge) begin
      write_channel();
      read_channel();
    end
    if (cfg_releasing && cfg_edge && write_state == CHANNEL_IDLE)
      write_channel();
    if (cfg_releasing && cfg_edge && read_state == CHANNEL_IDLE)
      read_channel();

    // drive the point stream
    if (stream_clear) begin
      generator.beats.delete();
      stream_clear = 0;
      pts_tvalid <= 1'b0;
    end
    else begin
      if (pts_tvalid && pts_tready && generator.beats.size() != 0)
        void'(generator.beats.pop_front());
      if (pts_tvalid && !pts_tready && generator.beats.size() != 0) begin
        // hold the beat on offer
      end
      else if (generator.beats.size() != 0 && !timing.chance(gap_percent)) begin
        pts_tvalid <= 1'b1;
        pts_tdata <= generator.beats[0].data;
        pts_tkeep <= generator.beats[0].keep;
        pts_tlast <= generator.beats[0].last;
      end
      else begin
        pts_tvalid <= 1'b0;
      end
    end

    // drive rec_tready
    case (ready_mode)
      READY_HIGH:
        rec_tready <= 1'b1;
      READY_LOW:
        rec_tready <= 1'b0;
      READY_RANDOM:
        rec_tready <= timing.chance(ready_percent);
      default: begin
        if (ready_stretch == 0) begin
          ready_stretch = timing.range(1, ready_stretch_limit);
          rec_tready <= timing.chance(ready_percent);
        end
        else begin
          ready_stretch--;
        end
      end
    endcase

    if (!started && rst_core_n && rst_cfg_n && core_reset_left == 0 && cfg_reset_left == 0)
      started = 1;
  end

  // AXI4-Lite rules checked at every clk_cfg edge outside reset
  function automatic void cfg_checks();
    if (cfg_awready != cfg_wready)
      fail($sformatf("cfg_awready %0d and cfg_wready %0d differ", cfg_awready, cfg_wready));
    if (cfg_awready && !(cfg_awvalid && cfg_wvalid))
      fail("cfg_awready without both write address and data");
    if (cfg_arready && !cfg_arvalid)
      fail("cfg_arready without a read address");
    if (previous_bvalid && !previous_bready && (!cfg_bvalid || cfg_bresp != previous_bresp))
      fail("write response changed before cfg_bready took it");
    if (previous_rvalid && !previous_rready && (!cfg_rvalid || cfg_rresp != previous_rresp || cfg_rdata != previous_rdata))
      fail("read response changed before cfg_rready took it");
    if (cfg_bvalid && !write_outstanding)
      fail("write response with no write taken");
    if (cfg_rvalid && !read_outstanding)
      fail("read response with no read taken");

    // completions first, then new transactions
    if (cfg_bvalid && cfg_bready)
      write_outstanding = 0;
    if (cfg_rvalid && cfg_rready)
      read_outstanding = 0;
    if (cfg_awvalid && cfg_awready) begin
      if (write_outstanding || read_outstanding)
        fail("a write was taken while another transaction was open");
      if (is_lane_address(cfg_awaddr) && core_low > LANE_ACCESS_GRACE)
        fail($sformatf("lane write to %04h taken during a core reset", cfg_awaddr));
      write_outstanding = 1;
    end
    if (cfg_arvalid && cfg_arready) begin
      if (write_outstanding || read_outstanding)
        fail("a read was taken while another transaction was open");
      if (is_lane_address(cfg_araddr) && cfg_araddr < 16'hF000 && core_low > LANE_ACCESS_GRACE)
        fail($sformatf("lane read of %04h taken during a core reset", cfg_araddr));
      read_outstanding = 1;
    end
    previous_bvalid = cfg_bvalid;
    previous_bready = cfg_bready;
    previous_bresp = cfg_bresp;
    previous_rvalid = cfg_rvalid;
    previous_rready = cfg_rready;
    previous_rresp = cfg_rresp;
    previous_rdata = cfg_rdata;
  endfunction

  // write channel of the configuration master
  function automatic void write_channel();
    case (write_state)
      CHANNEL_IDLE: begin
        if (write_request) begin
          write_request = 0;
          write_order = write_together ? 0 : timing.range(0, 2);
          write_lag = timing.range(0, 2);
          if (response_wait >= 0)
            write_delay = response_wait;
          else
            write_delay = timing.chance(70) ? 0 : timing.range(1, 3);
          cfg_awaddr <= write_address;
          cfg_wdata <= write_data;
          cfg_wstrb <= write_strobe;
          cfg_awvalid <= write_order != 2;
          cfg_wvalid <= write_order != 1;
          write_wait = write_lag;
          write_lanes = lane_targets(write_address, write_strobe);
          if (write_lanes != 0)
            model.issue_write(write_lanes, int'(write_address[11:2]), write_data);
          write_raised_cycle = cycle;
          write_taken_cycle = -1;
          write_state = CHANNEL_ADDRESS;
          if (arm_reset_kind != 0) begin
            reset_at = cycle + arm_reset_offset;
            reset_at_kind = arm_reset_kind;
            arm_reset_kind = 0;
          end
        end
      end
      CHANNEL_ADDRESS: begin
        if (cfg_awvalid && cfg_awready) begin
          cfg_awvalid <= 1'b0;
          cfg_wvalid <= 1'b0;
          write_taken_cycle = cycle;
          write_wait = write_delay;
          cfg_bready <= write_wait == 0;
          write_state = CHANNEL_RESPONSE;
        end
        else if (!cfg_awvalid || !cfg_wvalid) begin
          if (write_wait > 0) begin
            write_wait--;
          end
          else begin
            cfg_awvalid <= 1'b1;
            cfg_wvalid <= 1'b1;
          end
        end
      end
      default: begin
        if (cfg_bvalid && cfg_bready) begin
          write_response = cfg_bresp;
          if (write_expect >= 0 && cfg_bresp != 2'(write_expect))
            fail($sformatf("write of %08h to %04h with strobe %h answered %0d, expected %0d", write_data, write_address, write_strobe, cfg_bresp, write_expect));
          cfg_bready <= 1'b0;
          if (write_lanes != 0 && cfg_bresp == OKAY)
            model.answer_write(write_lanes);
          write_abandoned = 0;
          write_finished++;
          write_state = CHANNEL_IDLE;
        end
        else if (!cfg_bready) begin
          if (write_wait > 0)
            write_wait--;
          else
            cfg_bready <= 1'b1;
        end
      end
    endcase
  endfunction

  // read channel of the configuration master
  function automatic void read_channel();
    case (read_state)
      CHANNEL_IDLE: begin
        if (read_request) begin
          read_request = 0;
          if (response_wait >= 0)
            read_delay = response_wait;
          else
            read_delay = timing.chance(70) ? 0 : timing.range(1, 3);
          cfg_araddr <= read_address;
          cfg_arvalid <= 1'b1;
          read_raised_cycle = cycle;
          read_taken_cycle = -1;
          read_state = CHANNEL_ADDRESS;
          if (arm_reset_kind != 0) begin
            reset_at = cycle + arm_reset_offset;
            reset_at_kind = arm_reset_kind;
            arm_reset_kind = 0;
          end
        end
      end
      CHANNEL_ADDRESS: begin
        if (cfg_arvalid && cfg_arready) begin
          cfg_arvalid <= 1'b0;
          read_taken_cycle = cycle;
          read_wait = read_delay;
          cfg_rready <= read_wait == 0;
          read_state = CHANNEL_RESPONSE;
        end
      end
      default: begin
        if (cfg_rvalid && cfg_rready) begin
          read_response = cfg_rresp;
          read_value = cfg_rdata;
          if (read_expect >= 0 && cfg_rresp != 2'(read_expect))
            fail($sformatf("%s: read of %04h answered %0d, expected %0d", read_name, read_address, cfg_rresp, read_expect));
          else if (read_compare && cfg_rdata !== read_expected)
            fail($sformatf("%s at %04h reads %08h, expected %08h", read_name, read_address, cfg_rdata, read_expected));
          cfg_rready <= 1'b0;
          read_abandoned = 0;
          read_finished++;
          read_state = CHANNEL_IDLE;
        end
        else if (!cfg_rready) begin
          if (read_wait > 0)
            read_wait--;
          else
            cfg_rready <= 1'b1;
        end
      end
    endcase
  endfunction

  // configuration accesses

  // Each access is posted to the master in the monitor, which also checks the
  // response. Verilator copies a task into every caller, so we keep these small.
  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int expect_response, output logic [1:0] response, output bit abandoned);
    int ticket;
    while (write_state != CHANNEL_IDLE || write_request)
      @(posedge clk_core);
    ticket = write_finished + 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_expect = expect_response;
    write_request = 1;
    while (write_finished < ticket)
      @(posedge clk_core);
    response = write_response;
    abandoned = write_abandoned;
  endtask

  task automatic cfg_read(input logic [15:0] address, input int expect_response, input bit compare, input logic [31:0] expected, input string name, output logic [31:0] data, output logic [1:0] response, output bit abandoned);
    int ticket;
    while (read_state != CHANNEL_IDLE || read_request)
      @(posedge clk_core);
    ticket = read_finished + 1;
    read_address = address;
    read_expect = expect_response;
    read_compare = compare;
    read_expected = expected;
    read_name = name;
    read_request = 1;
    while (read_finished < ticket)
      @(posedge clk_core);
    data = read_value;
    response = read_response;
    abandoned = read_abandoned;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit abandoned;
    cfg_write(address, data, 4'hF, OKAY, response, abandoned);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit abandoned;
    cfg_read(address, OKAY, 0, 32'h0, "read", data, response, abandoned);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    cfg_read(address, OKAY, 1, expected, name, data, response, abandoned);
  endtask

  task automatic expect_slverr_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit abandoned;
    cfg_write(address, data, strobe, SLVERR, response, abandoned);
  endtask

  task automatic expect_slverr_read(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    cfg_read(address, SLVERR, 0, 32'h0, "read", data, response, abandoned);
  endtask

  // expected value of a lane's configuration word, with no write pending
  function automatic logic [31:0] lane_word(int lane, int index);
    return model.latest(lane).read(index);
  endfunction

  task automatic expect_lane_word(input int lane, input int index);
    expect_reg(lane_address(lane, index), lane_word(lane, index), $sformatf("lane %0d word %03h", lane, index));
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_stream(input int limit);
    longint stop;
    stop = cycle + limit;
    while ((generator.beats.size() != 0 || pts_tvalid) && cycle < stop)
      @(posedge clk_core);
    if (generator.beats.size() != 0)
      fail($sformatf("%0d beats still waiting at pts after %0d cycles", generator.beats.size(), limit));
  endtask

  task automatic wait_records(input int limit);
    longint stop;
    stop = cycle + limit;
    while (!scoreboard_empty() && cycle < stop)
      @(posedge clk_core);
    if (!scoreboard_empty()) begin
      for (int lane = 0; lane < LANES; lane++)
        if (!broken[lane] && (model.tiles[lane].size() != 0 || active_tile[lane] != null || loose[lane]))
          fail($sformatf("lane %0d: records missing after %0d cycles (%0d closed tiles waiting, tile open %0d, %0d records seen so far)", lane, limit, model.tiles[lane].size(), active_tile[lane] != null, records_seen));
    end
  endtask

  // resets

  // until the reset has run and the monitor has seen both ports high again
  task automatic wait_reset_done();
    @(posedge clk_core);
    while (reset_request != 0 || reset_at_kind != 0 || core_reset_left != 0 || cfg_reset_left != 0 || core_low != 0 || cfg_low != 0)
      @(posedge clk_core);
  endtask

  task automatic reset_now(input int kind);
    reset_request = kind;
    wait_reset_done();
  endtask

  // points and beats

  function automatic logic [63:0] junk();
    return generator.junk();
  endfunction

  function automatic void add_voxel(int lane, int key, int count);
    generator.add_voxel(model.latest(lane), key, count);
  endfunction

  function automatic void add_lane_points(int lane, int total, int mean);
    generator.add_lane_points(model.latest(lane), total, mean);
  endfunction

  function automatic void shuffle_points();
    generator.shuffle();
  endfunction

  function automatic void send_points(bit last, bit mixed);
    generator.send(last, mixed);
  endfunction

  function automatic void push_beat(logic [127:0] data, logic [15:0] keep, logic last);
    generator.push_beat(data, keep, last);
  endfunction

  // configuration

  task automatic set_grid(input int lane, input int origin_x, input int origin_y, input int origin_z, input int shift_x, input int shift_y, input int shift_z, input bit commit);
    write_reg(lane_address(lane, 'h28), {origin_y[15:0], origin_x[15:0]});
    write_reg(lane_address(lane, 'h29), {16'h0, origin_z[15:0]});
    write_reg(lane_address(lane, 'h2A), {20'h0, shift_z[3:0], shift_y[3:0], shift_x[3:0]});
    if (commit)
      write_reg(lane_address(lane, 'h2B), stimulus.next());
  endtask

  // A grid inside the lane's own octant: the dominant axis starts two spans
  // out, so every digit of the grid maps to a point of this lane.
  function automatic void octant_origin(input int lane, input int shift_x, input int shift_y, input int shift_z, output int origin_x, output int origin_y, output int origin_z);
    int span_x;
    int span_y;
    int span_z;
    int base_x;
    int base_y;
    span_x = 16 << shift_x;
    span_y = 16 << shift_y;
    span_z = 16 << shift_z;
    base_x = lane % 2 == 1 ? 2 * span_y : 0;
    base_y = lane % 2 == 1 ? 0 : 2 * span_x;
    origin_x = (lane / 2) % 2 == 1 ? -(base_x + span_x) : base_x;
    origin_y = lane / 4 == 1 ? -(base_y + span_y) : base_y;
    origin_z = -(span_z / 2);
  endfunction

  task automatic lane_grid(input int lane, input int shift_x, input int shift_y, input int shift_z, input bit commit);
    int origin_x;
    int origin_y;
    int origin_z;
    octant_origin(lane, shift_x, shift_y, shift_z, origin_x, origin_y, origin_z);
    set_grid(lane, origin_x, origin_y, origin_z, shift_x, shift_y, shift_z, commit);
  endtask

  // The octant grid moved by up to two digits on each axis, so that the low
  // origin bits are not all 0. Points near its edges may go to a neighbouring
  // lane instead.
  task automatic moved_grid(input int lane, input int shift_x, input int shift_y, input int shift_z);
    int origin_x;
    int origin_y;
    int origin_z;
    octant_origin(lane, shift_x, shift_y, shift_z, origin_x, origin_y, origin_z);
    origin_x += stimulus.range(-(2 << shift_x), 2 << shift_x);
    origin_y += stimulus.range(-(2 << shift_y), 2 << shift_y);
    origin_z += stimulus.range(-(2 << shift_z), 2 << shift_z);
    set_grid(lane, origin_x, origin_y, origin_z, shift_x, shift_y, shift_z, 1);
  endtask

  function automatic logic [31:0] random_bias_word();
    int low;
    int high;
    low = stimulus.range(-3000, 12000);
    high = stimulus.range(-3000, 12000);
    return {high[15:0], low[15:0]};
  endfunction

  function automatic logic [31:0] random_shift_word(int largest);
    logic [31:0] word;
    for (int index = 0; index < 8; index++)
      word[4 * index +: 4] = 4'(stimulus.range(0, largest));
    return word;
  endfunction

  // Weights and biases shared through a broadcast unless each lane gets its
  // own; every lane still gets its own bias word 0, grid and shifts.
  task automatic configure(input bit own_weights, input int shift);
    if (!own_weights) begin
      for (int index = 0; index < 32; index++)
        write_reg(broadcast_address(index), stimulus.next());
      for (int index = 0; index < 8; index++)
        write_reg(broadcast_address('h20 + index), random_bias_word());
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (own_weights) begin
        for (int index = 0; index < 32; index++)
          write_reg(lane_address(lane, index), stimulus.next());
        for (int index = 0; index < 8; index++)
          write_reg(lane_address(lane, 'h20 + index), random_bias_word());
      end
      else begin
        write_reg(lane_address(lane, 'h20), random_bias_word());
      end
      lane_grid(lane, shift, shift, shift, 1);
      write_reg(lane_address(lane, 'h30), random_shift_word(3));
      write_reg(lane_address(lane, 'h31), stimulus.range(0, 3));
    end
  endtask

  // checks once the encoder is idle

  task automatic check_counters();
    int done;
    wait_cycles(40);
    done = frame_ends[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (frame_ends[lane] < done)
        done = frame_ends[lane];
      expect_reg(lane_address(lane, 'h32), 32'h0, $sformatf("lane %0d STATUS when idle", lane));
      expect_reg(lane_address(lane, 'h34), 32'(tile_ends[lane] % 65536), $sformatf("lane %0d TILE_COUNT", lane));
      if (drops_known[lane])
        $display("lane %0d: %0d tile ends, %0d frame ends, %0d drops", lane, tile_ends[lane], frame_ends[lane], drops[lane]);
      else
        $display("lane %0d: %0d tile ends, %0d frame ends, drops not known", lane, tile_ends[lane], frame_ends[lane]);
      if (drops_known[lane])
        expect_reg(lane_address(lane, 'h33), 32'(drops[lane] > 65535 ? 65535 : drops[lane]), $sformatf("lane %0d DROP_COUNT", lane));
    end
    expect_reg(TOP_FRAME_COUNT, 32'(done % 65536), "FRAME_COUNT");
  endtask

  task automatic finish_test();
    wait_records(40000);
    if (errors == 0)
      check_counters();
    for (int lane = 0; lane < LANES; lane++)
      if (broken[lane])
        $display("lane %0d stopped being scored after its first mismatch", lane);
    $display("%0d beats, %0d records, %0d cycles", beats_accepted, records_seen, cycle);
    $display("%0d tiles matched among several grids, %0d frames checked loosely, %0d records with features unchecked", several_grid_tiles, loose_frames, unchecked_records);
    if (fair_lanes_checked != 0)
      $display("%0d lane windows of 128 records checked for progress, the least share %0d records", fair_lanes_checked, fair_least);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // sustained rounds of tiles in every lane

  task automatic run_rounds(input int rounds, input int per_lane, input int mean, input bit single_voxel);
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (single_voxel)
          add_voxel(lane, stimulus.range(0, 4095), per_lane);
        else
          add_lane_points(lane, per_lane, mean);
      end
      shuffle_points();
      send_points(round == rounds - 1, 0);
    end
  endtask

  // tests

  task automatic test_workload();
    case_start("workload: sustained frame over all eight octants, about four points per voxel, rec_tready high");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    measure_start();
    run_rounds(4, 500, 4, 0);
    wait_records(60000);
    $display("FIGURE tile_cycles %0d", interval_max);
  endtask

  task automatic test_sparse();
    case_start("sparse tiles: 512 one-point voxels in every lane");
    ready_mode = READY_HIGH;
    measure_start();
    run_rounds(3, 512, 1, 0);
    wait_records(60000);
    $display("FIGURE sparse_tile_cycles %0d", interval_max);
  endtask

  // one lane's tile, from its closing tlast beat to its last record
  task automatic single_tile(input int lane, input bit single_voxel, output longint latency);
    if (single_voxel)
      add_voxel(lane, stimulus.range(0, 4095), TILE_POINTS);
    else
      add_lane_points(lane, TILE_POINTS, 1);
    send_points(1, 0);
    wait_records(30000);
    latency = last_tile_end[lane] - last_tlast_cycle;
  endtask

  task automatic test_dense();
    longint sparse_latency;
    longint dense_latency;
    ready_mode = READY_HIGH;

    // The two tiles differ only in how far the sum pass runs ahead, so we take
    // the gap between them as the mean's latency after the voxel's last point.
    case_start("one-voxel tile: mean latency against a one-point-voxel tile");
    measure_start();
    single_tile(0, 0, sparse_latency);
    single_tile(0, 1, dense_latency);
    $display("lane 0 tile after its tlast beat: %0d cycles with 512 voxels, %0d with one voxel", sparse_latency, dense_latency);
    $display("FIGURE dense_lead_cycles %0d", dense_latency - sparse_latency);
    if (dense_latency - sparse_latency > TILE_POINTS + MEAN_CYCLES + MEAN_MARGIN)
      fail($sformatf("the one-voxel tile takes %0d cycles longer than the sparse one, over %0d", dense_latency - sparse_latency, TILE_POINTS + MEAN_CYCLES + MEAN_MARGIN));

    case_start("dense tiles: one 512-point voxel in every lane");
    measure_start();
    run_rounds(3, TILE_POINTS, 1, 1);
    wait_records(60000);
    $display("FIGURE dense_tile_cycles %0d", interval_max);
  endtask

  task automatic send_random_frame(input int total, input bit mixed);
    for (int index = 0; index < total; index++) begin
      int lane;
      lane = stimulus.range(0, LANES - 1);
      add_voxel(lane, stimulus.range(0, 4095) & (stimulus.chance(50) ? 12'h0F3 : 12'hFFF), 1);
    end
    send_points(1, mixed);
  endtask

  task automatic test_frames();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 20;

    case_start("odd frames: a last beat with one point, tkeep 16'h00FF");
    add_lane_points(5, 1, 1);
    send_points(1, 0);
    for (int frame = 0; frame < 3; frame++) begin
      for (int lane = 0; lane < LANES; lane++)
        add_lane_points(lane, stimulus.range(1, 40), 3);
      if (generator.points.size() % 2 == 0)
        add_lane_points(stimulus.range(0, 7), 1, 1);
      shuffle_points();
      send_points(1, 0);
    end

    case_start("pts_tlast beat with tkeep 16'h0000");
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 10, 2);
    shuffle_points();
    send_points(0, 0);
    push_beat({junk(), junk()}, 16'h0000, 1'b1);

    case_start("empty frames, two in a row");
    push_beat({junk(), junk()}, 16'h0000, 1'b1);
    push_beat({junk(), junk()}, 16'h0000, 1'b1);

    case_start("beats with a single point in either slot, idle beats and stray strobe bits");
    for (int frame = 0; frame < 3; frame++)
      send_random_frame(stimulus.range(1, 90), 1);
    wait_records(30000);

    case_start("tile limits: 511 then a two-point tlast beat, exactly 512, and 1030 points in one lane");
    add_lane_points(0, 511, 3);
    send_points(0, 0);
    add_voxel(0, 7, 2);
    send_points(1, 0);
    add_lane_points(1, 512, 4);
    add_lane_points(6, 100, 4);
    shuffle_points();
    send_points(0, 0);
    push_beat({junk(), junk()}, 16'h0000, 1'b1);
    add_lane_points(2, 1030, 2);
    add_lane_points(4, 40, 2);
    shuffle_points();
    send_points(1, 0);
    wait_records(40000);

    case_start("a lane whose points all fall outside its grid still sends an empty frame-end record");
    set_grid(3, 20000, 0, 0, 4, 4, 4, 1);
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 3)
        add_lane_points(lane, 30, 3);
    for (int index = 0; index < 20; index++)
      generator.points.push_back(make_point(-600 - index, index, 5, 9, 0));
    shuffle_points();
    send_points(1, 0);
    for (int index = 0; index < 20; index++)
      generator.points.push_back(make_point(-700 - index, 3 * index, 5, 9, 0));
    add_lane_points(5, 513, 2);
    shuffle_points();
    send_points(1, 0);
    wait_records(30000);
    lane_grid(3, 4, 4, 4, 1);

    // Five points leave room for both markers in lane 2's FIFO, while forty
    // fill it and the head holds both markers until the lane moves again.
    for (int queued = 5; queued <= 40; queued += 35) begin
      case_start($sformatf("two frame ends in a row behind a stalled lane with %0d points queued", queued));
      ready_mode = READY_LOW;
      gap_percent = 0;
      add_lane_points(2, 300, 1);
      send_points(1, 0);
      add_lane_points(2, 300, 1);
      send_points(1, 0);
      add_lane_points(2, queued, 1);
      send_points(0, 0);
      add_lane_points(0, 2, 1);
      send_points(1, 0);
      add_lane_points(0, 2, 1);
      send_points(1, 0);
      stalled_cycles = 0;
      wait_cycles(3000);
      $display("the stream waited %0d of 3000 cycles with two frame ends queued", stalled_cycles);
      ready_mode = READY_RANDOM;
      wait_records(30000);
    end

    case_start("random frames with gaps and random rec_tready");
    for (int frame = 0; frame < 4; frame++)
      send_random_frame(stimulus.range(0, 300), stimulus.chance(50));
  endtask

  task automatic test_config();
    logic [31:0] data;
    logic [31:0] value;
    int lane;
    ready_mode = READY_HIGH;

    case_start("top registers");
    expect_reg(TOP_ID, ID_VALUE, "ID");
    expect_reg(TOP_PARAMS, 32'(LINEAR_COLUMNS) | 32'(LANES << 8), "PARAMS");
    expect_reg(TOP_CORE_STATUS, 32'h0, "CORE_STATUS");
    expect_reg(TOP_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    expect_reg(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_reg(16'h0018, 32'h0, "unmapped top word");
    expect_reg(16'h0FFC, 32'h0, "unmapped top word");
    write_reg(16'h0018, 32'hFFFF_FFFF);
    expect_reg(16'h0018, 32'h0, "unmapped top word after a write");
    write_reg(TOP_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(TOP_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    expect_reg(TOP_IRQ_ENABLE + 16'h3, 32'h1, "IRQ_ENABLE with address bits [1:0] set");
    write_reg(TOP_IRQ_ENABLE + 16'h2, 32'h0);
    expect_reg(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write with address bits [1:0] set");
    write_reg(TOP_ID, 32'h0);
    expect_reg(TOP_ID, ID_VALUE, "ID after a write");

    case_start("lane register read-back, every word kind");
    lane = stimulus.range(0, LANES - 1);
    for (int index = 0; index < 'h40; index++)
      expect_lane_word(lane, index);
    for (int index = 0; index < 'h32; index++)
      if (index != 'h2B && index != 'h2C && index != 'h2D && index != 'h2E)
        write_reg(lane_address(lane, index), stimulus.next());
    for (int index = 0; index < 'h32; index++)
      expect_lane_word(lane, index);
    expect_reg(lane_address(lane, 'h35), 32'h0, "unmapped lane word");
    expect_reg(lane_address(lane, 'h3FF), 32'h0, "last lane word");
    write_reg(lane_address(lane, 'h2C), 32'h1234_5678);
    write_reg(lane_address(lane, 'h2F), 32'h1234_5678);
    write_reg(lane_address(lane, 'h3FF), 32'h1234_5678);
    expect_lane_word(lane, 'h2C);
    expect_reg(lane_address(lane, 'h2F), 32'h0, "unmapped lane word after a write");
    write_reg(lane_address(lane, 'h2B), 32'h0);
    for (int index = 'h28; index < 'h2F; index++)
      expect_lane_word(lane, index);
    expect_reg(lane_address(lane, 5) + 16'h1, lane_word(lane, 5), "weight word with address bit 0 set");
    for (int other = 0; other < LANES; other++) begin
      expect_lane_word(other, 3);
      expect_lane_word(other, 'h21);
      expect_lane_word(other, 'h2C);
      expect_lane_word(other, 'h30);
    end
    for (int other = 0; other < LANES; other++)
      configure_lane_again(other);

    case_start("broadcast writes");
    write_reg(broadcast_address(9), 32'hA5C3_0F81);
    write_reg(broadcast_address('h31), 32'h2);
    write_reg(broadcast_address('h25), 32'h0100_7FFF);
    for (int other = 0; other < LANES; other++) begin
      expect_reg(lane_address(other, 9), 32'hA5C3_0F81, $sformatf("lane %0d weight word 9 after a broadcast", other));
      expect_reg(lane_address(other, 'h31), 32'h2, $sformatf("lane %0d OUTPUT_SHIFT after a broadcast", other));
      expect_reg(lane_address(other, 'h25), 32'h0100_7FFF, $sformatf("lane %0d bias word after a broadcast", other));
    end

    case_start("SLVERR: wstrb other than 4'hF, 0x9000 to 0xEFFF, broadcast reads");
    value = lane_word(2, 4);
    expect_slverr_write(lane_address(2, 4), ~value, 4'h7);
    expect_slverr_write(lane_address(2, 4), ~value, 4'h0);
    expect_slverr_write(lane_address(2, 4), ~value, 4'hE);
    expect_slverr_write(TOP_IRQ_ENABLE, 32'h1, 4'h1);
    expect_reg(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write with a partial strobe");
    expect_lane_word(2, 4);
    expect_slverr_write(16'h9000, 32'hDEAD_BEEF, 4'hF);
    expect_slverr_write(16'h9004, 32'hDEAD_BEEF, 4'hF);
    expect_slverr_write(16'hA0C4, 32'hDEAD_BEEF, 4'hF);
    expect_slverr_write(16'hEFFC, 32'hDEAD_BEEF, 4'hF);
    expect_slverr_read(16'h9000);
    expect_slverr_read(16'hC0C4);
    expect_slverr_read(16'hEFFC);
    expect_slverr_read(16'hF000);
    expect_slverr_read(16'hF0C4);
    expect_slverr_read(16'hFFFC);
    for (int other = 0; other < LANES; other++) begin
      expect_lane_word(other, 0);
      expect_lane_word(other, 1);
      expect_lane_word(other, 'h31);
    end

    case_start("a write and a read waiting in the same cycle: the write goes first");
    write_together = 1;
    for (int trial = 0; trial < 4; trial++) begin
      logic [1:0] write_answer;
      logic [1:0] read_answer;
      bit write_lost;
      bit read_lost;
      logic [15:0] address;
      address = trial % 2 == 0 ? lane_address(trial, 'h22) : TOP_IRQ_ENABLE;
      value = trial % 2 == 0 ? stimulus.next() : 32'(trial / 2);
      fork
        cfg_write(address, value, 4'hF, OKAY, write_answer, write_lost);
        cfg_read(address, OKAY, 1, value, "read in the same cycle as a write", data, read_answer, read_lost);
      join
      if (write_taken_cycle > read_taken_cycle)
        fail($sformatf("the read was taken at cycle %0d, before the write at %0d", read_taken_cycle, write_taken_cycle));
    end
    write_together = 0;
    write_reg(TOP_IRQ_ENABLE, 32'h0);

    case_start("grid staging writes in mid-traffic without commit");
    run_rounds(1, 300, 3, 0);
    wait_cycles(300);
    for (int other = 0; other < LANES; other++) begin
      write_reg(lane_address(other, 'h28), stimulus.next());
      write_reg(lane_address(other, 'h2A), 32'h333);
    end
    wait_records(30000);
    for (int other = 0; other < LANES; other++) begin
      expect_lane_word(other, 'h2A);
      expect_lane_word(other, 'h2E);
    end

    case_start("grid commit between frames while lanes are busy");
    for (int other = 0; other < LANES; other++)
      lane_grid(other, 4, 4, 4, 0);
    run_rounds(1, 300, 3, 0);
    wait_stream(20000);
    for (int other = 0; other < LANES; other++)
      lane_grid(other, 3, 5, 2, 1);
    for (int other = 0; other < LANES; other++)
      expect_lane_word(other, 'h2E);
    run_rounds(1, 300, 3, 0);
    wait_records(30000);

    case_start("origin and shift written and committed in mid-frame");
    measure_start();
    for (int round = 0; round < 3; round++) begin
      for (int other = 0; other < LANES; other++)
        add_lane_points(other, 400, 3);
      shuffle_points();
      send_points(round == 2, 0);
    end
    wait_cycles(2500);
    for (int other = 0; other < LANES; other++)
      lane_grid(other, 4, 4, 4, 1);
    wait_records(40000);

    // The second round inverts the three low shift bits of the first, so
    // every bit of every lane's shifts is 1 in one of the two frames.
    case_start("a grid of its own in every lane: shifts 0 to 7 and origins off the span");
    for (int round = 0; round < 2; round++) begin
      for (int other = 0; other < LANES; other++) begin
        int shift [3];
        for (int axis = 0; axis < 3; axis++)
          shift[axis] = round == 0 ? (other + 3 * axis) % 8 : 7 - (other + 3 * axis) % 8;
        moved_grid(other, shift[0], shift[1], shift[2]);
      end
      for (int other = 0; other < LANES; other++)
        add_lane_points(other, 60, 2);
      shuffle_points();
      send_points(1, 0);
      wait_records(30000);
    end
    for (int other = 0; other < LANES; other++)
      for (int index = 'h2C; index < 'h2F; index++)
        expect_lane_word(other, index);

    case_start("weights, biases and shifts written between frames while lanes are busy");
    run_rounds(1, 200, 2, 0);
    wait_stream(20000);
    for (int other = 0; other < LANES; other += 3) begin
      for (int index = 0; index < 32; index += 5)
        write_reg(lane_address(other, index), stimulus.next());
      write_reg(lane_address(other, 'h24), random_bias_word());
      write_reg(lane_address(other, 'h30), random_shift_word(4));
      write_reg(lane_address(other, 'h31), stimulus.range(0, 2));
    end
    run_rounds(1, 200, 2, 0);
    wait_records(30000);

    case_start("STATUS busy while records wait");
    ready_mode = READY_LOW;
    run_rounds(1, 40, 1, 0);
    wait_cycles(1500);
    for (int other = 0; other < LANES; other++)
      expect_reg(lane_address(other, 'h32), 32'h1, $sformatf("lane %0d STATUS with records waiting", other));
    ready_mode = READY_HIGH;
    wait_records(20000);
    check_counters();

    case_start("IRQ and FRAME_COUNT");
    write_reg(TOP_IRQ_STATUS, 32'h1);
    expect_reg(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    write_reg(TOP_IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (cfg_irq)
      fail("cfg_irq is 1 with IRQ_STATUS clear");
    run_rounds(1, 20, 1, 0);
    wait_records(20000);
    wait_cycles(40);
    expect_reg(TOP_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame");
    if (!cfg_irq)
      fail("cfg_irq is 0 with IRQ_STATUS and IRQ_ENABLE set");
    write_reg(TOP_IRQ_ENABLE, 32'h0);
    wait_cycles(8);
    if (cfg_irq)
      fail("cfg_irq is 1 with IRQ_ENABLE clear");
    write_reg(TOP_IRQ_STATUS, 32'h0);
    expect_reg(TOP_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    write_reg(TOP_IRQ_ENABLE, 32'h1);
    wait_cycles(8);
    if (!cfg_irq)
      fail("cfg_irq is 0 after IRQ_ENABLE is set again");
    write_reg(TOP_IRQ_STATUS, 32'h1);
    wait_cycles(8);
    if (cfg_irq)
      fail("cfg_irq is 1 after IRQ_STATUS is cleared");
    expect_reg(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");

    // clear requests while frames keep finishing; the last frame sets it again
    for (int frame = 0; frame < 6; frame++) begin
      for (int other = 0; other < LANES; other++)
        add_lane_points(other, 2, 1);
      send_points(1, 0);
    end
    for (int trial = 0; trial < 12; trial++) begin
      write_reg(TOP_IRQ_STATUS, 32'h1);
      wait_cycles(timing.range(0, 20));
    end
    wait_records(20000);
    write_reg(TOP_IRQ_STATUS, 32'h1);
    push_beat({junk(), junk()}, 16'h0000, 1'b1);
    wait_records(20000);
    wait_cycles(40);
    expect_reg(TOP_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame that followed the clear");
    write_reg(TOP_IRQ_STATUS, 32'h1);
    write_reg(TOP_IRQ_ENABLE, 32'h0);
  endtask

  // a lane's grid and shifts again after the read-back test
  task automatic configure_lane_again(input int lane);
    for (int index = 'h28; index < 'h2B; index++)
      write_reg(lane_address(lane, index), 32'h0);
    lane_grid(lane, 4, 4, 4, 1);
    write_reg(lane_address(lane, 'h30), random_shift_word(3));
    write_reg(lane_address(lane, 'h31), stimulus.range(0, 3));
  endtask

  task automatic test_backpressure();
    gap_percent = 0;

    case_start("records held back in stretches of random length");
    ready_mode = READY_STRETCH;
    ready_percent = 50;
    ready_stretch_limit = 40;
    run_rounds(1, TILE_POINTS, 1, 0);
    wait_records(60000);

    case_start("rec_tready random at 40 percent: every busy lane gets its share");
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    fair_check = 1;
    fair_window();
    run_rounds(2, TILE_POINTS, 1, 0);
    wait_cycles(5000);

    case_start("rec_tready low for 3000 cycles in mid-tile");
    ready_mode = READY_LOW;
    wait_cycles(3000);
    ready_mode = READY_RANDOM;
    wait_records(60000);
    fair_check = 0;
  endtask

  task automatic test_saturate();
    int shifts [LANES];
    ready_mode = READY_HIGH;
    shifts = '{0, 0, 1, 2, 3, 8, 15, 0};

    case_start("saturated features and weights: 19-bit sums and 16-bit saturation");

    // rows 0 to 5 reach the extremes; the rest are random
    for (int index = 0; index < 32; index++)
      write_reg(broadcast_address(index), stimulus.next());
    write_reg(broadcast_address(0), 32'h8080_8080);
    write_reg(broadcast_address(1), 32'h7F7F_8080);
    write_reg(broadcast_address(2), 32'h8080_8080);
    write_reg(broadcast_address(3), 32'h8080_8080);
    write_reg(broadcast_address(4), 32'h7F7F_7F7F);
    write_reg(broadcast_address(5), 32'h7F7F_7F7F);
    write_reg(broadcast_address(6), 32'h8080_8080);
    write_reg(broadcast_address(7), 32'h0000_8080);
    write_reg(broadcast_address(8), 32'h8080_8080);
    write_reg(broadcast_address(9), 32'h7F7F_8080);
    write_reg(broadcast_address(10), 32'h7F7F_7F7F);
    write_reg(broadcast_address(11), 32'h8080_7F7F);
    write_reg(broadcast_address('h20), 32'h8000_7FFF);
    write_reg(broadcast_address('h21), 32'h8000_8000);
    write_reg(broadcast_address('h22), 32'h8000_01FE);
    write_reg(broadcast_address('h23), 32'h7FFF_8000);
    write_reg(broadcast_address('h24), 32'h7FFF_8000);
    write_reg(broadcast_address('h25), 32'h0000_7FFF);
    write_reg(broadcast_address('h26), random_bias_word());
    write_reg(broadcast_address('h27), 32'h8000_7FFF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grid(lane, 8, 8, 8, 1);
      write_reg(lane_address(lane, 'h30), lane >= 6 ? random_shift_word(2) : 32'h0);
      write_reg(lane_address(lane, 'h31), shifts[lane]);
    end

    // one low corner point against two high ones puts every signed feature at -128
    for (int lane = 0; lane < LANES; lane++) begin
      vxe_lane_config setup;
      setup = model.latest(lane);
      for (int voxel = 0; voxel < 6; voxel++) begin
        int x;
        int y;
        int z;
        x = setup.origin_x() + (stimulus.range(0, 15) << 8);
        y = setup.origin_y() + (stimulus.range(0, 15) << 8);
        z = setup.origin_z() + (stimulus.range(1, 15) << 8);
        generator.points.push_back(make_point(x, y, z, 255, 0));
        generator.points.push_back(make_point(x + 255, y + 255, z + 255, voxel * 40, 0));
        generator.points.push_back(make_point(x + 255, y + 255, z + 255, 255, 0));
      end
      add_lane_points(lane, 40, 3);
    end
    shuffle_points();
    send_points(1, 0);
    wait_records(30000);

    case_start("random weights over the full range with small feature shifts");
    for (int index = 0; index < 40; index++)
      write_reg(broadcast_address(index), stimulus.next());
    write_reg(broadcast_address('h30), 32'h0);
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 60, 3);
    shuffle_points();
    send_points(1, 0);
  endtask

  // core reset in mid-traffic and across every cycle of a lane access

  task automatic sweep_access(input int kind, input bit write, input int lane, input int index, input int offset);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    longint taken;
    old_value = lane_word(lane, index);
    value = stimulus.next();
    arm_reset_kind = kind;
    arm_reset_offset = offset;
    if (write)
      cfg_write(lane_address(lane, index), value, 4'hF, -1, response, abandoned);
    else
      cfg_read(lane_address(lane, index), -1, 0, 32'h0, "", data, response, abandoned);
    taken = write ? write_taken_cycle : read_taken_cycle;
    wait_reset_done();

    // the outcome each reset allows
    if (abandoned)
      sweep_abandoned++;
    else if (response == SLVERR)
      sweep_slverr++;
    else
      sweep_okay++;
    if (abandoned) begin
      if (kind == RESET_CORE)
        fail($sformatf("lane access abandoned by a core reset at offset %0d", offset));
    end
    else if (response == SLVERR) begin
      if (kind == RESET_CFG)
        fail($sformatf("SLVERR for a lane access met by a configuration reset at offset %0d", offset));
      if (!write && data !== 32'h0)
        fail($sformatf("SLVERR read at offset %0d returned %08h, expected 0", offset, data));
      if (taken > core_release_cycle)
        fail($sformatf("SLVERR for a lane access taken after the core reset ended (offset %0d)", offset));
    end
    else if (response == OKAY) begin
      if (!write && data !== old_value)
        fail($sformatf("lane read at offset %0d returned %08h, expected %08h", offset, data, old_value));
    end
    else begin
      fail($sformatf("lane access at offset %0d: response %0d", offset, response));
    end

    // a different word, offered at once, must not see a stale answer
    if (kind != RESET_CORE) begin
      logic [31:0] other;
      other = lane_word(lane, index ^ 1);
      read_reg(lane_address(lane, index ^ 1), data);
      if (data !== other)
        fail($sformatf("first read after a configuration reset (offset %0d) returned %08h, expected %08h", offset, data, other));
      if (read_taken_cycle - cfg_release_cycle > 2 * READY_CYCLES + 2)
        fail($sformatf("first read after a configuration reset was taken %0d cycles after it ended", read_taken_cycle - cfg_release_cycle));
    end

    // a write either landed or not, and is never replayed afterwards
    if (write) begin
      read_reg(lane_address(lane, index), data);
      if (response == OKAY && !abandoned && data !== value)
        fail($sformatf("write at offset %0d answered OKAY but the word reads %08h, expected %08h", offset, data, value));
      if (data !== value && data !== old_value)
        fail($sformatf("write at offset %0d left %08h, neither %08h nor %08h", offset, data, old_value, value));
      value = stimulus.next();
      write_reg(lane_address(lane, index), value);
      wait_cycles(30);
      expect_reg(lane_address(lane, index), value, "word after a rewrite");
    end
    expect_lane_word(0, 0);
  endtask

  // the point stream and the configuration port after a reset: both are
  // offered during it, so the first cycle after it already has them
  task automatic check_first_access(input int kind);
    longint release_cycle;
    reset_request = kind;
    while (core_low == 0 && cfg_low == 0)
      @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 3, 1);
    send_points(1, 0);
    read_address = kind == RESET_CORE ? lane_address(6, 'h21) : TOP_ID;
    read_expect = OKAY;
    read_compare = 1;
    read_expected = kind == RESET_CORE ? lane_word(6, 'h21) : ID_VALUE;
    read_name = "read offered at the end of a reset";
    read_request = 1;
    wait_reset_done();
    release_cycle = kind == RESET_CFG ? cfg_release_cycle : core_release_cycle;
    while (read_state != CHANNEL_IDLE || read_request)
      @(posedge clk_core);
    release_cycle = kind == RESET_CFG ? cfg_release_cycle : core_release_cycle;
    if (read_taken_cycle - release_cycle > 2 * READY_CYCLES + 2)
      fail($sformatf("read offered at the end of a reset was taken %0d cycles after it", read_taken_cycle - release_cycle));
    wait_records(20000);
    $display("after the reset: read taken in clk_core cycle %0d, first beat in cycle %0d", read_taken_cycle - release_cycle, first_beat_cycle - core_release_cycle);
    if (kind != RESET_CFG && first_beat_cycle - core_release_cycle > READY_CYCLES + 1)
      fail($sformatf("the first beat after a core reset was taken %0d cycles after it ended", first_beat_cycle - core_release_cycle));
  endtask

  task automatic mid_traffic_reset(input int kind);
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 300, 3);
    shuffle_points();
    send_points(1, 0);
    wait_cycles(timing.range(1500, 2500));
    reset_request = kind;
    while (core_low == 0 && cfg_low == 0)
      @(posedge clk_core);
    if (kind != RESET_CFG)
      stream_clear = 1;
    wait_reset_done();
    run_rounds(1, 60, 2, 0);
    wait_records(30000);
  endtask

  task automatic measure_access(input bit write, output int length);
    logic [31:0] data;
    if (write) begin
      write_reg(lane_address(7, 3), stimulus.next());
      length = int'(cycle - write_raised_cycle);
    end
    else begin
      read_reg(lane_address(7, 3), data);
      length = int'(cycle - read_raised_cycle);
    end
  endtask

  // The master leaves the response waiting and the reset falls a few clk_core
  // cycles after it is offered, so cfg_bvalid or cfg_rvalid must drop on the
  // reset alone. A lane write puts back the word's own value, because the
  // reset may keep it from the lane.
  task automatic reset_under_response(input int kind, input bit write, input logic [15:0] address, input int delay);
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    response_wait = 200;
    fork
      if (write)
        cfg_write(address, is_lane_address(address) ? lane_word(int'(address[15:12]) - 1, int'(address[11:2])) : 32'h1, 4'hF, -1, response, abandoned);
      else
        cfg_read(address, -1, 0, 32'h0, "", data, response, abandoned);
      begin
        @(posedge clk_core);
        while (!cfg_bvalid && !cfg_rvalid)
          @(posedge clk_core);
        wait_cycles(delay);
        reset_request = kind;
      end
    join
    response_wait = -1;
    wait_reset_done();
    if (!abandoned)
      fail($sformatf("the response to an access of %04h was taken although the master held it through the reset", address));
  endtask

  task automatic reset_responses(input int kind);
    case_start("reset while a response waits for cfg_bready or cfg_rready");
    for (int delay = 0; delay < 4; delay++) begin
      reset_under_response(kind, 0, TOP_ID, delay);
      reset_under_response(kind, 1, TOP_IRQ_ENABLE, delay);
      reset_under_response(kind, 0, lane_address(delay, 'h30), delay);
      reset_under_response(kind, 1, lane_address(7 - delay, 'h21), delay);
    end
    expect_reg(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a reset that met its write");
    for (int lane = 0; lane < LANES; lane++)
      expect_lane_word(lane, 'h21);
  endtask

  task automatic reset_sweeps(input int kind);
    int length;
    write_reg(lane_address(0, 0), 32'h5A5A_A5A5);
    measure_access(0, length);
    case_start($sformatf("reset asserted in each cycle of a lane read (%0d cycles)", length));
    sweep_okay = 0;
    sweep_slverr = 0;
    sweep_abandoned = 0;
    for (int offset = 0; offset <= length + 2; offset++)
      sweep_access(kind, 0, 7, 4 + offset % 2, offset);
    $display("lane reads: %0d OKAY, %0d SLVERR, %0d abandoned", sweep_okay, sweep_slverr, sweep_abandoned);
    measure_access(1, length);
    case_start($sformatf("reset asserted in each cycle of a lane write (%0d cycles)", length));
    sweep_okay = 0;
    sweep_slverr = 0;
    sweep_abandoned = 0;
    for (int offset = 0; offset <= length + 2; offset++)
      sweep_access(kind, 1, offset % 2 == 0 ? 0 : 7, 6, offset);
    $display("lane writes: %0d OKAY, %0d SLVERR, %0d abandoned", sweep_okay, sweep_slverr, sweep_abandoned);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit abandoned;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    case_start("core reset alone in mid-traffic: frames restart from 0, configuration kept");
    mid_traffic_reset(RESET_CORE);

    case_start("core reset: top registers answer, lane accesses wait");
    reset_request = RESET_CORE;
    wait_cycles(8);
    expect_reg(TOP_CORE_STATUS, 32'h1, "CORE_STATUS during a core reset");
    expect_reg(TOP_ID, ID_VALUE, "ID during a core reset");
    cfg_read(lane_address(2, 'h22), OKAY, 1, lane_word(2, 'h22), "lane read offered during a core reset", data, response, abandoned);
    if (read_taken_cycle < core_release_cycle)
      fail("lane read taken before the core reset ended");
    expect_reg(TOP_CORE_STATUS, 32'h0, "CORE_STATUS after a core reset");

    case_start("core reset: a beat and a lane read offered in the first cycle after it");
    check_first_access(RESET_CORE);
    reset_sweeps(RESET_CORE);

    case_start("traffic after the sweeps");
    run_rounds(1, 100, 3, 0);
  endtask

  task automatic test_reset_cfg();
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    case_start("configuration reset alone in mid-traffic: streaming goes on, IRQ registers cleared");
    write_reg(TOP_IRQ_ENABLE, 32'h1);
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 300, 3);
    shuffle_points();
    send_points(1, 0);
    wait_cycles(1000);
    reset_now(RESET_CFG);
    expect_reg(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a configuration reset");
    wait_records(30000);
    wait_cycles(40);
    expect_reg(TOP_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame");
    reset_now(RESET_CFG);
    expect_reg(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after a configuration reset");

    case_start("configuration reset: accesses offered in the first cycle after it");
    check_first_access(RESET_CFG);
    reset_responses(RESET_CFG);
    reset_sweeps(RESET_CFG);

    case_start("traffic after the sweeps");
    run_rounds(1, 100, 3, 0);
  endtask

  task automatic test_reset_both();
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    case_start("both resets at minimum length, from a random start state");
    run_rounds(1, 150, 3, 0);
    wait_records(30000);
    write_reg(TOP_IRQ_ENABLE, 32'h1);

    case_start("both resets together in mid-traffic");
    mid_traffic_reset(RESET_BOTH);
    expect_reg(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");

    case_start("both resets: accesses offered in the first cycle after them");
    check_first_access(RESET_BOTH);
    reset_responses(RESET_BOTH);
    reset_sweeps(RESET_BOTH);

    // test_mode changes only while both ports and both synchronizers are
    // high, so the synchronized resets never glitch
    case_start("both resets in mid-traffic with test_mode 1, which bypasses the synchronizers");
    write_reg(TOP_IRQ_ENABLE, 32'h1);
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 200, 3);
    shuffle_points();
    send_points(1, 0);
    wait_cycles(1000);
    test_mode <= 1'b1;
    reset_request = RESET_BOTH;
    while (core_low == 0 && cfg_low == 0)
      @(posedge clk_core);
    stream_clear = 1;
    wait_reset_done();
    wait_cycles(8);
    test_mode <= 1'b0;
    expect_reg(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets in test mode");
    run_rounds(1, 60, 2, 0);
    wait_records(30000);

    case_start("traffic after the sweeps");
    run_rounds(1, 100, 3, 0);
  endtask

  // frames of every kind mixed with configuration writes in flight
  task automatic test_random();
    case_start("random frames, strobes, gaps, rec_tready and configuration writes");
    for (int frame = 0; frame < 10; frame++) begin
      ready_mode = timing.range(READY_HIGH, READY_STRETCH);
      ready_percent = timing.range(30, 90);
      ready_stretch_limit = 60;
      if (ready_mode == READY_LOW)
        ready_mode = READY_RANDOM;
      gap_percent = timing.range(0, 40);
      if (stimulus.chance(30))
        run_rounds(1, stimulus.range(100, 520), stimulus.range(1, 5), 0);
      else
        send_random_frame(stimulus.range(0, 400), stimulus.chance(50));
      if (stimulus.chance(50))
        wait_records(30000);
      else
        wait_cycles(stimulus.range(0, 800));
      case (stimulus.range(0, 4))
        0: write_reg(lane_address(stimulus.range(0, 7), stimulus.range(0, 39)), stimulus.next());
        1: lane_grid(stimulus.range(0, 7), stimulus.range(2, 5), stimulus.range(2, 5), stimulus.range(2, 5), 1);
        2: write_reg(broadcast_address('h30), random_shift_word(3));
        3: write_reg(lane_address(stimulus.range(0, 7), 'h31), stimulus.range(0, 4));
        default: lane_grid(stimulus.range(0, 7), 4, 4, 4, 0);
      endcase
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic test_columns();
    ready_mode = READY_HIGH;
    case_start($sformatf("a small frame at %0d linear columns", LINEAR_COLUMNS));
    expect_reg(TOP_PARAMS, 32'(LINEAR_COLUMNS) | 32'(LANES << 8), "PARAMS");
    for (int lane = 0; lane < LANES; lane++)
      add_lane_points(lane, 24, 3);
    shuffle_points();
    send_points(1, 0);
  endtask

  // main

  initial begin
    cycle = 0;
    errors = 0;
    started = 0;
    watchdog_limit = 400000;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_low = 0;
    cfg_low = 0;
    core_release_cycle = 0;
    cfg_release_cycle = 0;
    core_reset_left = CORE_RESET_CYCLES;
    cfg_reset_left = 2 * CFG_RESET_CYCLES;
    reset_request = 0;
    reset_at = 0;
    reset_at_kind = 0;
    arm_reset_kind = 0;
    arm_reset_offset = 0;
    stream_clear = 0;
    gap_percent = 0;
    beats_accepted = 0;
    last_tlast_cycle = 0;
    first_beat_pending = 0;
    first_beat_cycle = 0;
    stalled_cycles = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_stretch = 0;
    ready_stretch_limit = 20;
    held_valid = 0;
    held_data = '0;
    held_user = '0;
    held_last = 0;
    records_seen = 0;
    interval_max = 0;
    fair_check = 0;
    fair_total = 0;
    several_grid_tiles = 0;
    loose_frames = 0;
    unchecked_records = 0;
    fair_lanes_checked = 0;
    fair_least = 128;
    write_state = CHANNEL_IDLE;
    write_request = 0;
    write_together = 0;
    write_expect = -1;
    read_expect = -1;
    response_wait = -1;
    read_compare = 0;
    read_expected = 0;
    read_name = "";
    write_finished = 0;
    write_abandoned = 0;
    write_lanes = 0;
    write_raised_cycle = 0;
    write_taken_cycle = 0;
    read_state = CHANNEL_IDLE;
    read_request = 0;
    read_finished = 0;
    read_abandoned = 0;
    read_raised_cycle = 0;
    read_taken_cycle = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rresp = 0;
    previous_rdata = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      broken[lane] = 0;
      floor_version[lane] = 0;
      fair_count[lane] = 0;
      fair_busy[lane] = 0;
      fair_ended[lane] = 0;
    end

    pts_tdata = '0;
    pts_tkeep = '0;
    pts_tlast = 1'b0;
    pts_tvalid = 1'b0;
    rec_tready = 1'b0;
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    generator = new(seed);
    stimulus = generator.random;
    timing = new(seed * 7 + 3);
    model = new();
    scoreboard_reset();
    $display("test %s, seed %0d, %0d linear columns", test_name, seed, LINEAR_COLUMNS);

    while (!started)
      @(posedge clk_core);
    wait_cycles(4);

    // every test starts from random weights and each lane's own grid
    configure(test_name == "config" || test_name == "random" || test_name == "columns", 4);

    case (test_name)
      "workload":
        test_workload();
      "sparse":
        test_sparse();
      "dense":
        test_dense();
      "frames":
        test_frames();
      "config":
        test_config();
      "backpressure":
        test_backpressure();
      "saturate":
        test_saturate();
      "reset_core":
        test_reset_core();
      "reset_cfg":
        test_reset_cfg();
      "reset_both":
        test_reset_both();
      "random":
        test_random();
      "columns":
        test_columns();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
