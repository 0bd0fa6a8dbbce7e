Integration notes
=================

These notes are for the team that places Clarence-VXE in the SoC. The port
behaviour itself is in the Clarence-VXE interface document.

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two with rising edges aligned. The
block has no synchronizer between the two clocks and times every path between
them as synchronous, so the skew between the two clock pins must stay within
20 ps at every corner. The block's constraints already count that skew in the
uncertainty between the clocks. ``clk_cfg`` must never run faster than half of
``clk_core`` or lose its phase relation while either reset is released.

Resets
------

Both resets may be asserted at any time and released asynchronously; the block
synchronizes the release. Hold ``rst_core_n`` low for at least 32 ``clk_core``
cycles and ``rst_cfg_n`` for at least 16 ``clk_cfg`` cycles, with both clocks
running. Either reset may be applied alone. A core reset alone keeps the
weights, biases, grids and shifts, so software only has to restart the point
stream; a lane access outstanding at that moment ends with SLVERR.

Software start-up
-----------------

The weights, biases, grids and shifts have no reset. After power-up, software
writes for each lane (or once by the broadcast range):

#. WEIGHT and BIAS, all 40 words;
#. FEATURE_SHIFT and OUTPUT_SHIFT;
#. GRID_ORIGIN_XY, GRID_ORIGIN_Z and GRID_SHIFT, then GRID_COMMIT.

Each lane has its own origin, so the grid writes go to each lane in turn. A
write whose response has been received before the first beat of a frame
applies to the whole of that frame. Writes made while points are flowing take
effect at tile or point boundaries as the interface document describes.

Record stream
-------------

Lanes send their records independently, so records of different lanes and even
of different frames interleave. The NPU separates frames by the 5-bit frame
number in ``rec_tuser`` and knows that a frame is complete once it has seen one
frame-end record from each of the eight lanes for that number. ``rec_tlast``
closes one lane's tile. FRAME_COUNT and the frame-done interrupt give the same
event to software.

Throughput
----------

This implementation is built with one linear column (``LINEAR_COLUMNS`` = 1),
chosen so that the lane's size comes nearest the planned cell count. A lane
then retires a 512-point tile in at most about 10,300 cycles, within the
11,000-cycle budget that the requirements give for one column. The bench's
sustained workload measured 9,810 cycles. The point stream is held off with
``pts_tready`` while all lanes are busy.

Test
----

Drive ``test_mode`` high and ``scan_en`` as the shift enable, with the scan
clock (10 ns) on both clock ports. There are 36 chains: four per lane
(chains 4k to 4k + 3 for lane k), three for the top's ``clk_core`` flops and
one for its ``clk_cfg`` flops. The scan flops of this kit have only an
inverting output, so the data inverts at every stage of a chain. Hold both
resets high during shift. The scan inputs are ignored in use and are timed only
in the shift mode.

Physical
--------

Pins: points on the west edge, records on the east edge, both at the spine's
height; AXI4-Lite, clocks, resets and test on the south edge at the central
channel. The block routes signals up to M7 and leaves M8 and M9 to power. Its
supply mesh on M8 and M9 expects bumps about 50 um apart for each rail. Each
SRAM enters the block's drop analysis at its Liberty power plus 3 mW (about
5.8 mW), above the 3 mW that the requirements take.

Hand-off views
--------------

``make lane-abstract`` writes the lane's views into ``build/vxe_lane/abstract``
from its final database: the LEF abstract, a Liberty timing view for each of
the slow, fast and typical corners (each written in a session with that corner
alone, from constraints without a driving cell), the netlist, the SPEF and the
GDS. The top's final database, netlist, SPEF and merged GDS are in its results
folder after ``make top-final``, with the constraints of each mode in
``constraints/``.
