Clarence-VXE interface
======================

Clarence-VXE takes lidar points on a 128-bit AXI4-Stream, sorts them by voxel
in eight lanes, and sends one 256-bit feature record per occupied voxel on a
second AXI4-Stream. A 32-bit AXI4-Lite port loads the weights and the voxel
grid. This document gives everything that can be seen at the top's and the
lane's ports, including the arithmetic, so that a testbench and a reference
model can be written from it alone.

Top ports
---------

========================  =====  =========  ========================================
port                      dir    clock      use
========================  =====  =========  ========================================
``clk_core``              in                1.0 GHz core clock
``clk_cfg``               in                500 MHz, clk_core divided by two
``rst_core_n``            in     async      core domain reset, active low
``rst_cfg_n``             in     async      configuration domain reset, active low
``pts_tdata[127:0]``      in     clk_core   two points a beat
``pts_tkeep[15:0]``       in     clk_core   point qualifiers
``pts_tlast``             in     clk_core   frame end
``pts_tvalid``            in     clk_core
``pts_tready``            out    clk_core   from a flop
``rec_tdata[255:0]``      out    clk_core   sixteen 16-bit features
``rec_tuser[31:0]``       out    clk_core   record fields
``rec_tlast``             out    clk_core   last record of a lane's tile
``rec_tvalid``            out    clk_core
``rec_tready``            in     clk_core
``cfg_awaddr[15:0]``      in     clk_cfg    write address (bytes)
``cfg_awvalid``           in     clk_cfg
``cfg_awready``           out    clk_cfg
``cfg_wdata[31:0]``       in     clk_cfg
``cfg_wstrb[3:0]``        in     clk_cfg    must be 4'hF
``cfg_wvalid``            in     clk_cfg
``cfg_wready``            out    clk_cfg
``cfg_bresp[1:0]``        out    clk_cfg    OKAY or SLVERR
``cfg_bvalid``            out    clk_cfg
``cfg_bready``            in     clk_cfg
``cfg_araddr[15:0]``      in     clk_cfg    read address (bytes)
``cfg_arvalid``           in     clk_cfg
``cfg_arready``           out    clk_cfg
``cfg_rdata[31:0]``       out    clk_cfg
``cfg_rresp[1:0]``        out    clk_cfg    OKAY or SLVERR
``cfg_rvalid``            out    clk_cfg
``cfg_rready``            in     clk_cfg
``cfg_irq``               out    clk_cfg    level, from a flop
``test_mode``             in     static     1 in scan test, 0 in use
``scan_en``               in     clk_scan   shift enable
``scan_in[35:0]``         in     clk_scan   chain inputs
``scan_out[35:0]``        out    clk_scan   chain outputs
========================  =====  =========  ========================================

Every data port is captured by or launched from a register in the top, and
no input reaches an output through logic alone. ``pts_tready``, ``rec_tvalid``
and all AXI4-Lite ready, valid and response signals come straight from
flops.

Points
------

A point is 64 bits. Coordinates are signed 16-bit fixed point in the sensor's
units, and one LSB of a coordinate is the finest voxel size.

=========  =====================================
bits       field
=========  =====================================
[15:0]     x, signed
[31:16]    y, signed
[47:32]    z, signed
[55:48]    intensity, unsigned
[63:56]    flags, stored and not used
=========  =====================================

``pts_tdata[63:0]`` holds the earlier point of a beat and
``pts_tdata[127:64]`` the later one. The earlier point is present when
``pts_tkeep[0]`` is 1 and the later one when ``pts_tkeep[8]`` is 1. The
other strobe bits are ignored. A source sends 16'hFFFF for two points,
16'h00FF for one, and 16'h0000 only on a ``pts_tlast`` beat that carries no
point, but any beat is legal and a beat without points and without
``pts_tlast`` changes nothing. ``pts_tlast`` ends a frame after the beat's own
points.

Sectors
~~~~~~~

Each point goes to the lane that owns its octant::

    lane = 4 * (y < 0) + 2 * (x < 0) + (|x| > |y|)

with ``|x|`` and ``|y|`` taken at 17 bits, so -32768 has magnitude 32768.
Within a lane, points keep their stream order (earlier point of a beat first).

Tiles
~~~~~

A lane's open tile holds at most 512 points. The distributor counts the points
it has sent to each lane's open tile, and closes the tiles of all eight lanes
at once by sending each lane a tile-end marker:

* before a beat that would take any lane's count past 512, and
* after the points of every ``pts_tlast`` beat, with the frame-end flag set.

Where both apply to one beat, the first marker (no frame end) goes ahead of
the beat and the second (frame end) after it. Every count restarts at 0 after
a marker. A marker carries no point.

Points that fall outside a lane's grid are dropped by the lane (see Voxel
key), so a closed tile may hold fewer points than were sent, or none.

Record stream
-------------

The record stream carries one record per occupied voxel of each closed tile,
and one empty record for each frame end that closes a tile with no stored
point. A closed tile with no stored point and no frame end gives no record.

``rec_tdata`` holds sixteen unsigned 16-bit features, feature j in bits
[16j+15:16j].

=========  ===================================================================
bits       ``rec_tuser`` field
=========  ===================================================================
[2:0]      lane
[14:3]     voxel key: [6:3] x digit, [10:7] y digit, [14:11] z digit
[24:15]    points in the voxel, 1 to 512; 0 in an empty record
[25]       tile end: last record of this lane's tile
[26]       frame end: the tile was closed by a frame end
[31:27]    frame number, modulo 32
=========  ===================================================================

``rec_tlast`` equals the tile-end bit of the record's lane. Records of
different lanes interleave, so the transfers between two ``rec_tlast`` can
belong to several lanes, and a consumer groups records by the lane field.
The frame-end bit is set only together with the tile-end bit. An empty
record has key 0, count 0, all features 0, and both tile end and frame end
set.

Each lane numbers frames from 0 after the core reset and adds one (modulo 32)
after each frame end. A record carries the number of the frame its tile
belongs to.

Order. Within a lane, records come in the order of the tiles, and within a
tile in increasing voxel key (the key read as the 12-bit number
``{z, y, x}``). Lanes are interleaved in any order, and lanes may be in
different frames at one time: a lane that finished frame n can send records of
frame n+1 while another is still sending frame n. A consumer separates frames
by the frame number and knows that frame n is complete when it has seen eight
frame-end records carrying n, one from each lane.

The record stream is an AXI4-Stream master: once ``rec_tvalid`` is 1 the
record holds until ``rec_tready`` takes it. Under back-pressure the collector
serves every lane that has a record waiting in turn, so each busy lane gets at
least an eighth of the stream.

Voxel key and drops
~~~~~~~~~~~~~~~~~~~

Each lane has a grid: a signed 16-bit origin (ox, oy, oz) and a shift (sx,
sy, sz) of 0 to 15 on each axis. For a point the three digits are::

    dx = (x - ox) >>> sx        (x - ox computed at 17 bits, signed)

and likewise for y and z. A point is dropped when any digit is below 0 or
above 15, and the lane's drop count goes up by one. Otherwise its key is
``{dz, dy, dx}``.

A tile uses the grid that was active when the lane opened it (see Grid
updates).

Sort
~~~~

The stored points of a tile are sorted by key, ties in stream order, so a
voxel's points are consecutive. The order is not visible at the ports except
through the order of the records.

Mean
~~~~

For each voxel with n points the sums Sx, Sy, Sz of the coordinates are
taken at 25 bits, and the mean on each axis is ``floor(S / n)``, a signed
16-bit number. (So a one-point voxel's mean is the point, and a two-point
voxel's is ``S >>> 1``.)

Features
~~~~~~~~

Each stored point gives eight signed 8-bit features, where sat8 clamps to
-128 to 127 and each ``fsK`` is the 4-bit feature shift K (0 to 15)::

    f0 = sat8((x - mean_x) >>> fs0)
    f1 = sat8((y - mean_y) >>> fs1)
    f2 = sat8((z - mean_z) >>> fs2)
    f3 = sat8((x - cx) >>> fs3)
    f4 = sat8((y - cy) >>> fs4)
    f5 = sat8((z - cz) >>> fs5)
    f6 = sat8((z - oz) >>> fs6)
    f7 = sat8(intensity >> fs7)

Differences are taken at 18 bits signed. The voxel centre on an axis is
``cx = ox + (dx << sx) + ((1 << sx) >> 1)``, so at shift 0 it is the point's
own coordinate.

Linear layer and maximum
~~~~~~~~~~~~~~~~~~~~~~~~

With signed 8-bit weights ``w[j][i]``, signed 16-bit biases ``b[j]`` and a
4-bit output shift ``os``, each point gives sixteen outputs::

    a[j] = b[j] + sum over i of w[j][i] * f[i]      (19 bits, signed, exact)
    r[j] = max(a[j], 0)
    o[j] = min(r[j] >> os, 65535)

Feature j of a voxel's record is the largest ``o[j]`` over the voxel's points.

Configuration port
------------------

The AXI4-Lite slave serves one transaction at a time. A write needs both its
address and its data, which may come in either order; the slave raises
``cfg_awready`` and ``cfg_wready`` together for one cycle when it takes them.
A read is taken with ``cfg_arready`` for one cycle. A write is waiting once
both its address and its data are present; when a write and a read are both
waiting in the same cycle, the write is taken first. The response is
held until the master takes it. A write with ``cfg_wstrb`` other than 4'hF
changes nothing and is answered SLVERR. A write to a read-only register
changes nothing and is answered OKAY. An SLVERR read returns 0.

Address map (byte addresses; every register is a 32-bit word):

=================  ==============================================================
range              target
=================  ==============================================================
0x0000 to 0x0FFF   top registers
0x1000 to 0x8FFF   lane L at 0x1000 * (L + 1); word W of the lane at 4 * W
0x9000 to 0xEFFF   none: SLVERR
0xF000 to 0xFFFF   write to all eight lanes at once, word W at 0xF000 + 4 * W;
                   a read gives SLVERR
=================  ==============================================================

Addresses are taken word-aligned (bits [1:0] are ignored). Inside the top and
lane ranges an unmapped word reads 0 and ignores writes, with OKAY.

Top registers
~~~~~~~~~~~~~

=======  ===============  ======  ===========================================
address  name             access  fields
=======  ===============  ======  ===========================================
0x000    ID               RO      0x56584501
0x004    PARAMS           RO      [2:0] linear columns, [11:8] lanes (8)
0x008    IRQ_STATUS       W1C     [0] frame done
0x00C    IRQ_ENABLE       RW      [0] frame done
0x010    FRAME_COUNT      RO      [15:0] frames done since the core reset
0x014    CORE_STATUS      RO      [0] core domain in reset
=======  ===============  ======  ===========================================

Unused bits read 0. CORE_STATUS reads 0 from the third ``clk_core`` edge
after ``rst_core_n`` rises (the two synchronizer stages and one register); a
read returns the register values at the first ``clk_cfg`` edge after its
handshake.

A frame is done when every lane has sent a frame-end record for it. FRAME_COUNT
and IRQ_STATUS change within 16 clk_core cycles after that record leaves the
record stream. The top
counts frame-end records per lane and, whenever every lane has at least one
counted, takes one from each, adds one to FRAME_COUNT and sets IRQ_STATUS[0].
``cfg_irq`` is ``IRQ_STATUS & IRQ_ENABLE`` from a flop. IRQ_STATUS and
IRQ_ENABLE are cleared by the configuration reset; FRAME_COUNT and the
per-lane counts by the core reset. A frame-done event during a configuration
reset is counted in FRAME_COUNT but does not set IRQ_STATUS. An event whose
16-cycle window meets a core reset may be lost, together with the counts that
the reset restarts. No event is made up by either reset.

Lane registers
~~~~~~~~~~~~~~

Word addresses within a lane (byte offset = 4 x word):

======  ==================  ======  =============================================
word    name                access  fields
======  ==================  ======  =============================================
0x000+  WEIGHT (32 words)   RW      word 2j + k holds w[j][4k+b] in byte b
                                    (j = 0 to 15, k = 0 or 1, b = 0 to 3)
0x020+  BIAS (8 words)      RW      word 0x20 + m: [15:0] b[2m], [31:16] b[2m+1]
0x028   GRID_ORIGIN_XY      RW      [15:0] ox, [31:16] oy (staged)
0x029   GRID_ORIGIN_Z       RW      [15:0] oz (staged)
0x02A   GRID_SHIFT          RW      [3:0] sx, [7:4] sy, [11:8] sz (staged)
0x02B   GRID_COMMIT         WO      any write makes the staged grid active;
                                    reads 0
0x02C   ACTIVE_ORIGIN_XY    RO      active grid
0x02D   ACTIVE_ORIGIN_Z     RO      active grid
0x02E   ACTIVE_SHIFT        RO      active grid
0x030   FEATURE_SHIFT       RW      [4K+3:4K] fsK, K = 0 to 7
0x031   OUTPUT_SHIFT        RW      [3:0] os
0x032   STATUS              RO      [0] busy
0x033   DROP_COUNT          RO      [15:0] points dropped, saturating
0x034   TILE_COUNT          RO      [15:0] tile-end records sent to the top,
                                    wrapping
======  ==================  ======  =============================================

Unused bits read 0. TILE_COUNT counts a tile-end record when the lane sends
it to the top, before it leaves the record stream. The weights, biases, grid
(staged and active), feature shifts and output shift have no reset and must be
written after power-up.
STATUS, DROP_COUNT and TILE_COUNT are cleared by the core reset. A lane is busy
from the first point or marker it receives until it has no entry in its FIFO,
no tile in any unit and no record waiting in the lane; a record held in the
top does not count. A lane whose open tile holds only dropped points is busy.

Timing of configuration writes
------------------------------

Grid updates. The grid is staged in three registers and made active by a
write to GRID_COMMIT, which copies all three at once. A lane opens a tile when
it reads the first FIFO entry (point or marker) after closing the previous one,
and the tile keeps a copy of the grid that was active at that moment. So a
commit applies from the next tile that opens after the commit reaches the lane,
and never splits a tile; staging writes alone change nothing. A commit whose
response (``cfg_bvalid``) has been given before the first beat of a frame
enters the point stream applies to every tile of that frame.

Weights, biases and shifts. These are used live. A write changes the values
used for every point that the linear unit or the feature stage starts after the
write reaches the lane; a voxel that is in progress at that moment may combine
old and new values, and which points see which is not specified. A write whose
response has been given before the first beat of a frame enters the point
stream applies in full to every record of that frame. The testbench checks
exactly this rule and nothing finer.

Accesses that meet:

* Two writes to one register take effect in the order the slave takes them.
* A read after a write to the same register returns the written value.
* A broadcast write and a lane write are serialized like any two writes.
* A read of a lane register returns the value at the time the read reaches
  the lane; STATUS, DROP_COUNT and TILE_COUNT may change in the meantime.
* A write of IRQ_STATUS in the same clk_cfg cycle as a new frame-done event
  leaves the bit set.

Clocks
------

clk_cfg is clk_core divided by two outside the block, with rising edges
aligned. Every path between the two clocks is timed as synchronous, and there
is no synchronizer between them. The integration must hold the skew between the
``clk_core`` and ``clk_cfg`` pins within 20 ps at every corner; the block's
constraints add that skew to the setup and hold uncertainty of every path
between the two clocks.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.
The synchronizer's output asserts at once, and the domain's registers clear
through one registered stage, so the ready and valid outputs of a domain are 0
from the second edge of its clock after the reset port falls. Release takes
effect after the two synchronizer stages. While a domain is in reset, no port
of that domain accepts a transfer: ``pts_tready`` is 0 and ``rec_tvalid`` is 0
during a core reset, and the AXI4-Lite ready and valid outputs are 0 during a
configuration reset.

================  =========================================================
reset             effect
================  =========================================================
core alone        Clears the distributor, the collector and every lane,
                  and discards every point, tile and record in flight.
                  Weights, biases, grids and shifts are kept. FRAME_COUNT
                  and the per-lane frame-end counts restart. The frame
                  number restarts at 0 in every lane. The configuration
                  side sees the core reset within 4 clk_core cycles after
                  ``rst_core_n`` falls. A lane access whose response
                  reaches the configuration side before that side sees
                  the reset completes normally; one that is still
                  outstanding then completes with SLVERR (read data 0),
                  and so does a lane access taken in that window. A new
                  lane access is not taken (``cfg_awready``/``cfg_arready``
                  stay 0) until the core domain has left reset. A lane
                  access held by the core reset does not hold back a top
                  register access, which is taken and answered as
                  usual. A request to 0x9000 to 0xEFFF
                  and a broadcast read are answered SLVERR at once during
                  the reset.
                  Whether a lane write answered SLVERR took effect in the
                  lane is not specified.
configuration     Clears the AXI4-Lite slave, IRQ_STATUS and IRQ_ENABLE.
alone             A transaction in progress is abandoned without a
                  response. The core domain goes on streaming. A lane
                  access is sent to the lane at the first clk_cfg edge
                  after its handshake: a write is lost when ``rst_cfg_n``
                  falls before that edge, and one sent already completes
                  in the lane (the write takes effect), but its response
                  is discarded. No request is made up or replayed after the
                  reset.
both              Each of the above.
================  =========================================================

Minimum lengths: ``rst_core_n`` must be held low for at least 32 clk_core
cycles and ``rst_cfg_n`` for at least 16 clk_cfg cycles. The first covers the
synchronizer, the reset pipeline to the farthest lane and the clearing of the
lane's pipelines. The second covers the synchronizer and the longest lane read
round trip, so a response still on its way when the configuration reset
arrives is discarded before the reset ends.

After a reset ends, the first transfer may be offered in the next cycle; it
waits for the ready signal, which rises within 8 cycles of its clock.

Test
----

``test_mode`` is 1 during scan test. It bypasses the reset synchronizers, so
the reset ports drive the synchronized resets directly. ``scan_en`` selects
shift in every scan flop and forces every clock gate open. Chain ``4k + c``
(c = 0 to 3) is chain c of lane k; chains 32 to 34 hold the top's clk_core
flops and chain 35 its clk_cfg flops. In the RTL the chains are not yet
stitched and ``scan_out`` is 0.

``scan_in`` is ignored while ``scan_en`` is low. ``scan_out`` is valid only
in shift; in use it follows the last flop of each chain and is not timed.
Both resets must be held high during shift.

Lane ports
----------

Every lane port is on the lane's north edge. Each is driven from a flop or
goes straight into a flop, except ``clk_core`` and ``scan_en``.

====================  =====  ==================================================
port                  dir    use
====================  =====  ==================================================
``clk_core``          in     core clock
``rst_n``             in     synchronous reset, active low
``pt_valid[1:0]``     in     bit p: point p of ``pt_data`` is for this lane
                             (any of the four values)
``pt_data[127:0]``    in     point 0 in [63:0], point 1 in [127:64]
``pt_tile_end``       in     tile-end marker (with ``pt_valid`` = 0)
``pt_frame_end``      in     frame-end flag, only with ``pt_tile_end``
``pt_credit``         out    one-cycle pulse for each FIFO entry read
``rc_valid``          out    one-cycle pulse for each record sent
``rc_data[255:0]``    out    record features
``rc_user[28:0]``     out    ``rec_tuser[31:3]``; the station adds the lane
``rc_last``           out    as ``rec_tlast``
``rc_credit``         in     one-cycle pulse for each record slot freed
``cf_valid``          in     one-cycle request
``cf_write``          in     1 for a write
``cf_addr[9:0]``      in     lane word address
``cf_wdata[31:0]``    in     write data
``cf_rvalid``         out    one-cycle read response
``cf_rdata[31:0]``    out    read data, 0 when ``cf_rvalid`` is 0
``scan_en``           in     shift enable, also opens the clock gates
``scan_in[3:0]``      in     chain inputs
``scan_out[3:0]``     out    chain outputs
====================  =====  ==================================================

Points. The lane's FIFO holds 8 entries, each a point or a marker. In one cycle
it takes up to two points (point 0 first) or one marker. The sender keeps a
credit count per lane, 8 after reset, spends one per point or marker and gets
one back for each ``pt_credit`` pulse. It never sends without a credit.

Records. The lane keeps a record credit count, 1 after reset, sends a record
as a one-cycle ``rc_valid`` only when it holds a credit, and gets a credit back
for each ``rc_credit`` pulse. Each credit is one record slot in the lane's
collector station.

Configuration. A request is a one-cycle ``cf_valid``. A read at the lane's
port in cycle n gives ``cf_rvalid`` and the data at the lane's port in cycle
n + 3. A write gives no response and takes effect by cycle n + 2. The lane
takes a request in any cycle.

Reset. ``rst_n`` goes into a flop at the lane's port like every other input,
so the lane acts on it one cycle after it is sampled low. From then on, and
until one cycle after it is sampled high, the lane clears its FIFO, every
unit's state, its frame number, STATUS, DROP_COUNT and TILE_COUNT, sets its
record credits to 1, and keeps ``pt_credit``, ``rc_valid`` and ``cf_rvalid``
at 0. In the first cycle of a reset these outputs may still show one last
pulse, which the top ignores because its own side of the port is in reset by
then. Configuration registers keep their values. A request at the lane's port
while ``rst_n`` is low is ignored.
