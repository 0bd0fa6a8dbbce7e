Clarence-VXE specification
==========================

Clarence-VXE is the voxel encoder of the lidar SoC. It takes the sensor's
points two per beat, groups them into voxels of a configurable grid, and sends
the NPU one record of sixteen learned features per occupied voxel. The work is
done by eight identical lanes, each owning one octant of the sensor's field,
under a top that steers points to the lanes and merges their records. All of it
runs on clk_core at 1.0 GHz, except the AXI4-Lite configuration port on
clk_cfg at 500 MHz.

What is visible at the ports (formats, registers, the arithmetic, resets) is
given in the Clarence-VXE interface document, which a testbench can be written
from. This document describes how the block is built and derives its sizes.

Data flow
---------

A point enters on the west edge and is registered in a two-entry skid buffer.
The distributor head finds its octant from the signs of x and y and from
``|x| > |y|``, checks that the owning lane has a FIFO credit, and sends the beat
east along a chain of four column stations. Station k hands points to lane k
in the lower row and lane k+4 in the upper row.

Inside a lane a tile of up to 512 points is processed in five steps:

#. Ingest reads the lane FIFO, computes each point's 12-bit key (three 4-bit
   digits), drops points outside the grid, writes the rest into SRAM pair A and
   counts a 16-bucket histogram for each digit.
#. Scatter sorts the tile with three stable counting passes, one per digit:
   x from pair A to pair B, y from B to A, z from A to B. The sorted tile
   always ends in pair B.
#. Scan runs a sum pass over pair B that accumulates each voxel's coordinate
   sums and count, divides for the mean, and then a re-read pass that forms
   eight INT8 features per point.
#. The linear unit multiplies the features by a 16 x 8 INT8 weight matrix
   held in flops, adds the biases, applies ReLU and the output shift, in
   ``LINEAR_COLUMNS`` output columns a cycle.
#. The segmented max keeps the per-voxel maximum of each output and sends one
   record per voxel.

Records flow east along the same stations. Each station merges its two lanes
with the chain from the west, and the collector's tail drives the record
stream from a register at the east edge.

Lane units
----------

=================  ==========================================================
unit               job
=================  ==========================================================
``vxe_lane_fifo``  8 entries (point or tile-end marker), two writes and one
                   read a cycle, one credit returned per read
``vxe_ingest``     tile open and grid copy, key, drops, writes into pair A,
                   three histograms, frame number
``vxe_scatter``    three radix passes with the bucket-offset loop
``vxe_scan``       sum pass, mean FIFO and divider, re-read pass, features
``vxe_linear``     weights and biases in flops, ``LINEAR_COLUMNS`` slots,
                   19-bit accumulation, ReLU, shift and saturation
``vxe_segmax``     per-voxel maximum, record credits, lane record port
``vxe_lane_cfg``   lane configuration port, grid staging and commit, status
                   and counters, read-back
=================  ==========================================================

Two loops are single-cycle by architecture, so that points of one bucket or
voxel never stall:

* The bucket-offset loop in scatter reads the offset of the point's digit
  through a 16:1 select, uses it as the write address and writes it back
  incremented by one.
* The segment accumulate in scan compares the key with the previous point's,
  then either restarts or adds into the 25-bit sums.

The SRAM read data and the digit are registered ahead of each loop, so only
the loop itself shares a cycle.

Keys are recomputed from the stored point wherever they are needed, so an SRAM
word holds exactly one 64-bit point. Ingest copies the active grid when it
opens a tile, and scatter and scan use that copy, so a grid commit never splits
a tile's sort order.

The linear unit computes one point in P = ceil(16/C) cycles, where C is
``LINEAR_COLUMNS``. Slot s serves outputs s, s+C, s+2C and so on, and selects
its eight weights through a P:1 multiplexer beside its multiplier tree. At
three columns P is 6 and two slots are idle in the last cycle. The largest sum,
8 x 128 x 128 + 32,767 = 163,839, needs 19 bits with sign, so the shift and
saturation come after the ReLU.

Top units
---------

=====================  ======================================================
unit                   job
=====================  ======================================================
``vxe_distributor``    point skid buffer, octant, per-lane credits and tile
                       counts, tile-end markers
``vxe_station``        one per column: point delivery to lanes k and k+4,
                       credit return, record merge with a weighted
                       round-robin, configuration chain, lane reset stage
``vxe_collector``      record stream register and skid buffer, frame-end
                       counting
``vxe_cfg``            AXI4-Lite slave on clk_cfg, top registers, the
                       request and response toggles to clk_core
``vxe_reset_sync``     reset synchronizers with test bypass
=====================  ======================================================

Tiles close together. The head ends the open tile of every lane at once, ahead
of any beat that would take a lane's tile past 512 points and at every frame
end, by sending a tile-end marker to all eight lanes. A marker takes a FIFO
entry of its own and is sent only when every lane has a credit. The eight
scatters therefore overlap and the stream waits for at most one scatter per
round. Closed lane by lane, one lane's scatter would stop the stream for every
lane in turn and a round would take about 14,800 cycles.

The stations merge records by a round-robin weighted by the lanes behind each
input: 2k for the chain into station k and one for each of its two lanes. Every
busy lane then gets an eighth of the stream. The lane port uses credits in both
directions, so every lane port is a flop on each side of the boundary.

Memories
--------

Each lane has four ``fakeram_256x64`` macros (16.72 x 42.0 um, single port,
wrapped by ``vxe_sram_256x64``). Pair A is ``u_sram_a0`` and ``u_sram_a1``,
pair B ``u_sram_b0`` and ``u_sram_b1``. Point i of a tile sits in macro i[8]
at word i[7:0]. Each macro sees at most one read or one write a cycle. The
scan's two readers share pair B by a fixed priority to the re-read pass.

Only a typical timing view exists for the macro. Its read data arrives 218 ps
after the clock, and sign-off adds a 10% derate to it. Figures that rest on
this view are estimates.

Throughput
----------

Ingest of the next tile into pair A overlaps the scan of the current tile in
pair B. Scatter of the next tile waits until scan has released pair B. In steady
state a tile therefore takes the scatter, the sum pass's lead until the first
voxel's mean is ready, and the linear work:

=======  =====  ========  ========  ===========  ========
columns  P      scatter   lead      linear       total
=======  =====  ========  ========  ===========  ========
1        16     1,590     552       8,192        10,334
2        8      1,590     552       4,096        6,238
3        6      1,590     552       3,072        5,214
4        4      1,590     552       2,048        4,190
=======  =====  ========  ========  ===========  ========

Scatter is three passes of 512 points and about 18 cycles of prefix sum and
pipeline each. The lead is 512 cycles of sum pass and at most 40 cycles of
divider latency, for a tile whose first voxel holds every point. The
requirement's budgets are 11,000 cycles at one column, 7,000 at two and 4,800
at four.

At four columns that tile is not the worst. The mean FIFO holds four means, so
the sum pass runs at most four voxels ahead of the re-read pass, and where
every fourth voxel needs the divider the re-read waits for its mean once in
every group. A probe of the RTL, not one of the bench's workloads, at
``LINEAR_COLUMNS`` = 4 with 512-point tiles that repeat, in key order, three
one-point voxels and one four-point voxel (about 293 voxels a tile,
``rec_tready`` high) measured 4,755 cycles between two tile ends of one lane,
against the table's 4,190 and within the 4,800 budget; a tile of 256 points
in one voxel and 256 one-point voxels gave 4,582. The table's figure is
therefore no bound at four columns, and no bound over every tile shape is
derived here. At one column the re-read's 16 cycles a point hide the divider:
the same shape gave 9,792 cycles, under the table's 10,334.

The record stream carries one record a cycle. At two columns eight lanes offer
at most one record a cycle, so even a tile of 512 single-point voxels stays
within budget. At three or four columns the stream bounds that sparse case to
about 1,590 + 8 x 512 = 5,686 cycles. The bench prints the sparse and dense
figures separately.

The throughput figure is measured by the bench's sustained workload (points
over all eight octants, about four points per occupied voxel, ``rec_tready``
high) as the longest interval between two tile completions of any one lane
after each lane's first tile.

Clocks
------

=========  ======  ========  =================================================
clock      mode    period    source
=========  ======  ========  =================================================
clk_core   func    1.0 ns    port ``clk_core``
clk_cfg    func    2.0 ns    port ``clk_cfg``, clk_core divided by two in the
                             SoC, rising edges aligned
clk_scan   shift   10 ns     both clock ports
=========  ======  ========  =================================================

The two functional clocks are related and every path between them is timed.
The integration holds their pin skew within 20 ps, and the constraints add it to
the uncertainty between them. A request crosses from clk_cfg to clk_core as a
toggle that the core side compares with its delayed copy, so each request is
seen exactly once. The response returns the same way and is held until clk_cfg
has taken it.

Setup and hold are signed off at SS, 0.63 V, 100 C, and hold also at FF, with
5% OCV on cells and nets, 30 ps of setup and 8 ps of hold uncertainty. Flat
timing across the lanes reads setup and hold at both corners in both modes. The
clk_core tree is rooted at the spine's centre, entered from the south pin
through the central channel, and runs along the spine to the stations and the
eight lane clock pins. The top's tree is balanced against the lanes' own
insertion delay from their timing views.

Each lane clock pin is then driven through three BUFx8 delay cells placed at
the pin, which clock the lane 42 ps later at FF (71 ps at SS). The stations
capture a lane's outputs on gated flops, which the tree clocks about 190 ps
after the lane's pin at FF, while the lane's outputs change from 191 ps after
it (its own tree included). Without the delay nearly every lane output needs
hold buffers, and with it the lane keeps more than 300 ps of setup slack on
those paths. The paths from the top into a lane lose the same 42 ps of hold
margin, of which they have about 100 ps.

The tree builder would put the SRAMs on a macro tree of their own and clock
them well ahead of the registers around them. Their clock pins are therefore
taken off the net before the tree is built and joined afterwards to the nearest
leaf of the register tree. Clock wires are estimated on M5, where the tree is
routed.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous at the ports. Each goes
through a two-stage ``vxe_reset_sync`` (asynchronous assertion, synchronous
release, bypassed by ``test_mode``). The core reset then travels to the
distributor, the stations, the collector and each lane's ``rst_n`` through
registered stages. Every other register uses a synchronous reset, because
ASAP7's scan flops have no asynchronous reset.

The minimum lengths in the interface document are derived as follows.

* Core reset, 32 clk_core cycles. The units of the top clear at the second
  edge after ``rst_core_n`` falls, each lane's ``rst_n`` is low at its port at
  the third edge (one stage in the top and one in the station), and the lane
  acts on it one edge later. Every pipeline clears once its reset is seen, so
  four cycles would do; the rest is margin.
* Configuration reset, 16 clk_cfg cycles. It must outlast the longest lane
  read round trip, so that a response on its way when the reset arrives is
  discarded before the reset ends. From the request toggle to the response
  toggle a read of the farthest lane takes 9 clk_core cycles (the broadcast
  chain out from the centre, the lane's three cycles and the way back), and
  14 clk_core cycles (7 clk_cfg) from the AXI4-Lite handshake, well inside 32
  clk_core cycles.

Floorplan
---------

The die holds two rows of four lanes around a horizontal spine. The lower row
is placed R0 and the upper row MX, so every lane's north edge faces the spine,
and lane k of the lower row sits under lane k+4. Channels between neighbouring
lanes are plain (routing only) and 10 um wide, within the 12 um limit. Points
enter on the west edge at the spine's height, records leave on the east edge
at the spine's height, and AXI4-Lite, clocks, resets and test ports come in on
the south edge at the central channel. The scan ports of the outer lanes
(0, 3, 4 and 7) are the exception: they stand at the spine's ends with the
points and the records, since a chain from the central channel to an outer
lane has to cross the next lane along its edge.

Inside a lane, pair A stands on the west side (two macros stacked, MY, pins
facing east) and pair B on the east side (stacked, R0, pins facing west). Logic
fills the band between them. Lane pins sit on the north edge, grouped as points
west, configuration, clock and test in the middle, and records east.

Standard-cell utilization is the cells' area over the core less the macros and
their 2 um keep-outs, and starts at 56%.

Sizes
-----

``LINEAR_COLUMNS`` is 1 in this implementation. The plan estimated 26,000
cells a lane, and the column count is the one setting that moves the size
much. Placed at one, two and three columns the lane has about 37,500, 42,500
and 47,100 cells, because the architecture needs about 6,700 flops a lane
before the linear unit grows. One column comes nearest the estimate, and its
tile time (about 10,300 cycles) is within the 11,000 cycles that the
requirements allow at one column. The run record on sizing has the figures.

The lane outline follows from the cell area and the macros:

* Standard cells after synthesis, with scan flops: about 5,400 um2 at one
  column. At 56% that needs 9,600 um2 of row area.
* Each SRAM pair is a stack of two macros, 16.72 x 84.0 um, and with its 2 um
  keep-out takes 20.72 x 88.0 um, so the two stacks take 3,650 um2.
* The core is therefore about 13,300 um2, and the floorplan script makes it
  square on the row and track grid: a die of 117.9 x 118.8 um.

The die then follows from two rows of four lanes, three 10 um channels in each
row and a 26 um spine: 4 x 117.9 + 3 x 10.4 + margins, about 506 um wide, and
2 x 118.8 + 25.9 + margins, about 268 um high (0.136 mm2). Channel and spine
widths are rounded up to the site and row grid (10.368 and 25.920 um).

Lane port budgets. Every lane port is a flop on both sides of the boundary,
with a short wire between through the spine or a channel. Each side gets 45%
of the cycle (450 ps), and the top's side covers its flop's clock-to-output,
the wire and the skew between the top's and the lane's trees. The lane's own
side is a port buffer and a flop, which needs well under 100 ps.

Power
-----

Lanes route M1 to M6 and expose their supply pins as M6 straps. The top routes
M1 to M7, with M7 straps that drop onto the lanes' M6 and carry the M8 and M9
mesh down. M7 has a pair of 0.544 um straps every 5.4 um, which takes a fifth
of its area and leaves the rest to signals. M8 and M9 carry only VDD and VSS,
in pairs of 1.6 um straps every 5.4 um, so that every 16 um bump pad covers two
straps of each rail. The macro grid that joins the lanes' M6 pins to M7 keeps
a halo of 0.27 um around each lane, narrower than the rows' 0.54 um, so that
the spine's outermost rails still get their vias to M5.

Bumps are taken 50 um apart for each rail, VDD and VSS in a checkerboard
centred on the die. The top's sign-off enters each bump as four feed points,
2 and 6 um either side of its centre, on every M9 strap of its net under the
pad. The points are generated from the final database by ``make bumps``.

The static drop budget of 3% per rail is shared between the levels, whose
drops add: 0.75% inside the lane, fed at its pins, and 2.25% in the top.

The strap sizes come from that 2.25%, which is 15.75 mV at 0.7 V. The block
draws about 309 mW, or 0.44 A, of which each lane takes 54 mA. Each rail has
45 bumps, so a bump feeds about 9.8 mA. Sign-off draws a lane's current at the
middle of each of its M6 supply pins, so every lane is a line load down its
centre, and the worst node is the centre of the lane farthest from a bump
column (u_lane4 on VDD, u_lane1 on VSS, 21 to 29 um from the nearest columns).
The drop there has two parts:

==================================  ============  ============================
part                                VDD           depends on
==================================  ============  ============================
M8 and M9 mesh, bump to lane        4.4 mV per    the straps' sheet resistance
                                    ohm/square    per rail, Rs x pitch / width
M7 columns into the lane's M6 pins  about 5.6 mV  the M7 pitch (M6 to M7 vias
                                                  of about 1.4 ohm each)
==================================  ============  ============================

M8 and M9 have 0.401 ohm/square. At 1.6 um every 5.4 um a rail's mesh has
1.35 ohm/square, which gives 6.0 mV, and the total is 11.6 mV (1.65%). The
limit allows the mesh 2.3 ohm/square, or 0.94 um wide straps at this pitch,
and 20% margin asks for 1.36 um. The figures were measured by regridding one
routed top (run R6) and repeating sign-off's drop analysis for each grid:

=========================================  ===========  ===========
grid                                       VDD          VSS
=========================================  ===========  ===========
M7 and M8/M9 every 10.8 um, halo 0.54 um   3.27%        5.79%
the same with a halo of 0.27 um            3.27%        2.73%
M7 every 5.4 um, M8/M9 every 10.8 um       2.76%        2.36%
M7 every 10.8 um, M8/M9 2.0 um every 5.4   1.94%        1.73%
M8/M9 1.2 um every 5.4 um                  1.94%        1.78%
M8/M9 1.6 um every 5.4 um (built)          1.65%        1.52%
M8/M9 2.0 um every 5.4 um                  1.48%        1.36%
=========================================  ===========  ===========

These are estimates on the lanes' abstracts with each lane at its own run's
power. The built grid keeps 27% of the share on VDD and 33% on VSS for the
kit update's added wire capacitance. Wider straps gain little more, because
the M7 part stays.

The requirements take each SRAM at 3 mW. The SRAM model's Liberty gives about
2.8 mW at the workload's activity, and the specification's limit adds 3 mW to
that, so each macro enters the drop analysis at about 5.8 mW. That is more
severe than the requirement, so meeting the limit meets the requirement.

Test
----

Every flop is a scan flop. Clock gating goes through ``vxe_clock_gate``, whose
test enable is ``scan_en``. Each lane has four chains and the top three of its
own on clk_core and one on clk_cfg, so no chain crosses between the clocks.
The chains are stitched after placement by location, and at the top each chain
takes the flops of one clock gate before those of the next. Adjacent flops
under different gates sit on branches of the tree that are skewed against each
other, and a hop between them needed hold buffers four times in five.
``scan_en`` reaches the scan enables and clock gates as a buffered net that is
timed in the shift mode, since a flop on it would itself be shifted. The reset
synchronizers are bypassed by ``test_mode``.

The scan ports carry data only in shift. With ``scan_en`` low every scan flop
loads its functional input, and the scan inputs reach nothing but SI pins (at
the top through the lanes' own scan inputs), so the functional mode has a false
path from ``scan_in``. tests/scan_ports.sh proves that reach on both levels'
final databases, and fails on a copy where a scan input also feeds a D pin.
The scan outputs belong to ``clk_scan`` as well: the tester samples them only
in shift, where they are timed against it. Each is driven only by the last
flop of a chain, or at the top by a lane's scan output, through buffers, so no
functional output rides on one; the functional mode has a false path to them,
and tests/scan_ports.sh proves the drivers on both levels and fails on a copy
where a scan output takes a functional gate's output. (Until closure run S8
the functional mode timed them at 1 GHz, where the lane clock delay made four
lane scan outputs miss by up to 83 ps.) During shift the tester holds both
resets high, which the shift mode states by case analysis: with ``scan_en``
high no reset value reaches a chain flop, and ``test_mode`` routes the reset
ports past the synchronizers.
