// Four-state testbench of vxe_top: control outputs must be 0 or 1 after reset
`timescale 1ns / 1ps

module four_state_tb;

  reg          clk_core;
  reg          clk_cfg;
  reg          rst_core_n;
  reg          rst_cfg_n;
  reg  [127:0] pts_tdata;
  reg  [15:0]  pts_tkeep;
  reg          pts_tlast;
  reg          pts_tvalid;
  wire         pts_tready;
  wire [255:0] rec_tdata;
  wire [31:0]  rec_tuser;
  wire         rec_tlast;
  wire         rec_tvalid;
  reg          rec_tready;
  reg  [15:0]  cfg_awaddr;
  reg          cfg_awvalid;
  wire         cfg_awready;
  reg  [31:0]  cfg_wdata;
  reg  [3:0]   cfg_wstrb;
  reg          cfg_wvalid;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  reg          cfg_bready;
  reg  [15:0]  cfg_araddr;
  reg          cfg_arvalid;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  reg          cfg_rready;
  wire         cfg_irq;
  reg          test_mode;
  reg          scan_en;
  reg  [35:0]  scan_in;
  wire [35:0]  scan_out;

  vxe_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .pts_tdata   (pts_tdata),
    .pts_tkeep   (pts_tkeep),
    .pts_tlast   (pts_tlast),
    .pts_tvalid  (pts_tvalid),
    .pts_tready  (pts_tready),
    .rec_tdata   (rec_tdata),
    .rec_tuser   (rec_tuser),
    .rec_tlast   (rec_tlast),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clk_cfg toggles on every rising edge of clk_core, as a divider would
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #0.5;
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // X checks
  // Handshake and status outputs must be 0 or 1 at every clock edge. The
  // last, response and data outputs are only looked at while their valid is
  // 1, because the protocols leave them free otherwise.
  reg released = 1'b0;
  integer core_edges = 0;
  integer cfg_edges = 0;
  integer failures = 0;
  integer late_failures = 0;
  reg [15:0] failed = 16'd0;
  reg [15:0] failed_late = 16'd0;
  reg [2:0] noted = 3'd0;

  always @(posedge clk_core)
    core_edges = core_edges + 1;

  always @(posedge clk_cfg)
    cfg_edges = cfg_edges + 1;

  task fail;
    input integer index;
    input [8*12-1:0] name;
    input [255:0] value;
    begin
      failures = failures + 1;
      if (released) begin
        late_failures = late_failures + 1;
        if (!failed_late[index])
          $display("four_state: FAIL at %.3f ns (after release): %0s = %0h", $realtime, name, value);
        failed_late[index] = 1'b1;
      end else begin
        if (!failed[index])
          $display("four_state: FAIL at %.3f ns (in reset): %0s = %0h", $realtime, name, value);
        failed[index] = 1'b1;
      end
    end
  endtask

  task note;
    input integer index;
    input [8*12-1:0] name;
    begin
      if (!noted[index])
        $display("four_state: note at %.3f ns: %0s is unknown while its valid is 0", $realtime, name);
      noted[index] = 1'b1;
    end
  endtask

  // The spec has the ready and valid outputs at 0 from the second edge of
  // their clock after the reset falls, so the checks start there.
  always @(clk_core) begin
    #0.25;
    if (core_edges >= 2) begin
      if (^pts_tready === 1'bx) fail(0, "pts_tready", pts_tready);
      if (^rec_tvalid === 1'bx) fail(1, "rec_tvalid", rec_tvalid);
      if (rec_tvalid === 1'b1) begin
        if (^rec_tlast === 1'bx) fail(2, "rec_tlast", rec_tlast);
        if (^rec_tuser === 1'bx) fail(3, "rec_tuser", rec_tuser);
        if (^rec_tdata === 1'bx) fail(4, "rec_tdata", rec_tdata);
      end else if (released && ^rec_tlast === 1'bx) begin
        note(0, "rec_tlast");
      end
    end
    if (cfg_edges >= 2) begin
      if (^cfg_awready === 1'bx) fail(5, "cfg_awready", cfg_awready);
      if (^cfg_wready === 1'bx) fail(6, "cfg_wready", cfg_wready);
      if (^cfg_bvalid === 1'bx) fail(7, "cfg_bvalid", cfg_bvalid);
      if (^cfg_arready === 1'bx) fail(8, "cfg_arready", cfg_arready);
      if (^cfg_rvalid === 1'bx) fail(9, "cfg_rvalid", cfg_rvalid);
      if (^cfg_irq === 1'bx) fail(10, "cfg_irq", cfg_irq);
      if (cfg_bvalid === 1'b1) begin
        if (^cfg_bresp === 1'bx) fail(11, "cfg_bresp", cfg_bresp);
      end else if (released && ^cfg_bresp === 1'bx) begin
        note(1, "cfg_bresp");
      end
      if (cfg_rvalid === 1'b1) begin
        if (^cfg_rresp === 1'bx) fail(12, "cfg_rresp", cfg_rresp);
        if (^cfg_rdata === 1'bx) fail(13, "cfg_rdata", cfg_rdata);
      end else if (released && ^cfg_rresp === 1'bx) begin
        note(2, "cfg_rresp");
      end
    end
  end

  // bench helpers
  // Inputs change 0.1 ns after a rising edge, where the outputs seen are
  // the ones the next edge samples.
  integer errors = 0;

  task step_core;
    begin
      @(posedge clk_core);
      #0.1;
    end
  endtask

  task step_cfg;
    begin
      @(posedge clk_cfg);
      #0.1;
    end
  endtask

  task error;
    input [8*40-1:0] text;
    begin
      errors = errors + 1;
      $display("four_state: ERROR at %.3f ns: %0s", $realtime, text);
    end
  endtask

  // configuration port
  reg [1:0]  response;
  reg [31:0] read_data;

  task cfg_write;
    input [15:0] address;
    input [31:0] data;
    input [3:0]  strobe;
    input [1:0]  expected;
    begin
      cfg_awaddr = address;
      cfg_awvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = strobe;
      cfg_wvalid = 1'b1;
      while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1))
        step_cfg;
      step_cfg;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_awaddr = 16'bx;
      cfg_wdata = 32'bx;
      cfg_wstrb = 4'bx;
      cfg_bready = 1'b1;
      while (cfg_bvalid !== 1'b1)
        step_cfg;
      response = cfg_bresp;
      step_cfg;
      cfg_bready = 1'b0;
      if (response !== expected)
        error("unexpected write response");
    end
  endtask

  task cfg_read;
    input [15:0] address;
    input [1:0]  expected;
    begin
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      while (cfg_arready !== 1'b1)
        step_cfg;
      step_cfg;
      cfg_arvalid = 1'b0;
      cfg_araddr = 16'bx;
      cfg_rready = 1'b1;
      while (cfg_rvalid !== 1'b1)
        step_cfg;
      response = cfg_rresp;
      read_data = cfg_rdata;
      step_cfg;
      cfg_rready = 1'b0;
      if (response !== expected)
        error("unexpected read response");
    end
  endtask

  // point stream
  function [63:0] point;
    input signed [15:0] x;
    input signed [15:0] y;
    input signed [15:0] z;
    input [7:0] intensity;
    begin
      point = {8'h00, intensity, z, y, x};
    end
  endfunction

  // The absent point and the ignored strobe bits stay unknown.
  task send_beat;
    input [63:0] earlier;
    input [63:0] later;
    input        earlier_present;
    input        later_present;
    input        last;
    begin
      pts_tdata = {later_present ? later : 64'bx, earlier_present ? earlier : 64'bx};
      pts_tkeep = 16'bx;
      pts_tkeep[0] = earlier_present;
      pts_tkeep[8] = later_present;
      pts_tlast = last;
      pts_tvalid = 1'b1;
      while (pts_tready !== 1'b1)
        step_core;
      step_core;
      pts_tvalid = 1'b0;
      pts_tdata = 128'bx;
      pts_tkeep = 16'bx;
      pts_tlast = 1'bx;
    end
  endtask

  // record stream, ready three cycles in four once the bench is configuring
  reg streaming = 1'b0;
  integer ready_phase = 0;
  integer records = 0;
  integer frame_ends = 0;
  reg [7:0] lanes_ended = 8'd0;

  always @(posedge clk_core) begin
    if (released && rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      records = records + 1;
      if (rec_tuser[26] === 1'b1) begin
        frame_ends = frame_ends + 1;
        lanes_ended[rec_tuser[2:0]] = 1'b1;
      end
    end
    #0.1;
    if (streaming) begin
      ready_phase = (ready_phase + 1) % 4;
      rec_tready = ready_phase != 0;
    end
  end

  // stimulus
  integer index;
  integer wait_limit;

  initial begin
    // Clocks and resets are defined from the start, and so are the two mode
    // inputs, which the interface fixes at 0 in use. Every other input is
    // unknown until its interface needs a value. The resets fall after a zero
    // delay so that the asynchronous clears see the edge.
    #0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 36'bx;
    pts_tdata = 128'bx;
    pts_tkeep = 16'bx;
    pts_tlast = 1'bx;
    pts_tvalid = 1'bx;
    rec_tready = 1'bx;
    cfg_awaddr = 16'bx;
    cfg_awvalid = 1'bx;
    cfg_wdata = 32'bx;
    cfg_wstrb = 4'bx;
    cfg_wvalid = 1'bx;
    cfg_bready = 1'bx;
    cfg_araddr = 16'bx;
    cfg_arvalid = 1'bx;
    cfg_rready = 1'bx;

    // minimum reset lengths: 32 clk_core cycles, which are 16 clk_cfg cycles
    // The interface only asks that no transfer is accepted during reset,
    // so the valid and ready inputs stay unknown until the release.
    repeat (32)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    pts_tvalid = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    rec_tready = 1'b0;
    released = 1'b1;
    $display("four_state: resets released at %.3f ns", $realtime);

    // idle, every valid low and the record stream not ready
    repeat (40)
      step_core;
    step_cfg;

    // top registers
    streaming = 1'b1;
    cfg_read(16'h0000, 2'b00);
    if (read_data !== 32'h5658_4501)
      error("ID reads wrong");
    cfg_write(16'h000C, 32'h1, 4'hF, 2'b00);
    cfg_write(16'h000C, 32'h0, 4'h3, 2'b10);
    cfg_read(16'h000C, 2'b00);
    if (read_data !== 32'h1)
      error("IRQ_ENABLE reads wrong");
    cfg_read(16'h9000, 2'b10);

    // every lane: weights, biases, grid and shifts
    for (index = 0; index < 32; index = index + 1)
      cfg_write(16'hF000 + 4 * index, 32'h02FF_0301 ^ index, 4'hF, 2'b00);
    for (index = 0; index < 8; index = index + 1)
      cfg_write(16'hF080 + 4 * index, 32'h0040_0020, 4'hF, 2'b00);
    cfg_write(16'hF0A0, 32'hFF80_FF80, 4'hF, 2'b00);
    cfg_write(16'hF0A4, 32'h0000_FF80, 4'hF, 2'b00);
    cfg_write(16'hF0A8, 32'h0000_0444, 4'hF, 2'b00);
    cfg_write(16'hF0AC, 32'h0, 4'hF, 2'b00);
    cfg_write(16'hF0C0, 32'h1111_1111, 4'hF, 2'b00);
    cfg_write(16'hF0C4, 32'h2, 4'hF, 2'b00);
    cfg_read(16'h70B8, 2'b00);
    if (read_data !== 32'h444)
      error("ACTIVE_SHIFT of lane 6 reads wrong");

    // one frame over all eight octants, one point off the grid
    step_core;
    send_beat(point(10, 20, 5, 100), point(20, 10, 5, 101), 1'b1, 1'b1, 1'b0);
    send_beat(point(-10, 20, 5, 102), point(-20, 10, 5, 103), 1'b1, 1'b1, 1'b0);
    repeat (5)
      step_core;
    send_beat(point(10, -20, 5, 104), point(20, -10, 5, 105), 1'b1, 1'b1, 1'b0);
    send_beat(point(-10, -20, 5, 106), point(-20, -10, 5, 107), 1'b1, 1'b1, 1'b0);
    send_beat(point(11, 21, 6, 108), 64'bx, 1'b1, 1'b0, 1'b0);
    send_beat(64'bx, point(1000, 0, 5, 109), 1'b0, 1'b1, 1'b0);
    send_beat(point(-90, -60, -7, 110), point(-11, -21, 5, 111), 1'b1, 1'b1, 1'b0);
    send_beat(64'bx, 64'bx, 1'b0, 1'b0, 1'b1);

    // a frame-end record from every lane, then the interrupt
    wait_limit = 0;
    while (lanes_ended != 8'hFF && wait_limit < 5000) begin
      step_core;
      wait_limit = wait_limit + 1;
    end
    if (lanes_ended != 8'hFF || frame_ends != 8)
      error("frame-end records wrong");

    // Lane 7 has two voxels, lanes 0 and 6 two points in one voxel.
    if (records != 9)
      error("record count wrong");
    wait_limit = 0;
    while (cfg_irq !== 1'b1 && wait_limit < 100) begin
      step_cfg;
      wait_limit = wait_limit + 1;
    end
    if (cfg_irq !== 1'b1)
      error("cfg_irq did not rise");
    cfg_read(16'h0010, 2'b00);
    if (read_data !== 32'h1)
      error("FRAME_COUNT reads wrong");
    cfg_read(16'h10D0, 2'b00);
    if (read_data !== 32'h1)
      error("TILE_COUNT of lane 0 reads wrong");
    cfg_write(16'h0008, 32'h1, 4'hF, 2'b00);
    repeat (4)
      step_cfg;
    if (cfg_irq !== 1'b0)
      error("cfg_irq did not clear");

    repeat (20)
      step_core;
    $display("four_state: %0d records, %0d frame ends, %0d X or Z samples (%0d after release), %0d bench errors",
             records, frame_ends, failures, late_failures, errors);
    if (failures == 0 && errors == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL");
    $display("four_state: end of bench");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("four_state: FAIL, timeout at %.3f ns", $realtime);
    $finish;
  end

endmodule
