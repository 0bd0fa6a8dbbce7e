Integration notes
=================

These notes are for the team that places Clarence-VXE in the SoC. The port
behaviour itself is in the Clarence-VXE interface document, and how the block
is built in the Clarence-VXE specification. Figures name the run that gave
them (runs/runs.rst); those that rest on the SRAMs' typical-only model or on
the lane's abstract are marked as estimates.

Clocks
------

``clk_core`` runs at 1.0 GHz. ``clk_cfg`` must be ``clk_core`` divided by two
with rising edges aligned: the block has no synchronizer between the two
clocks and times every path between them as synchronous. The skew between the
two clock pins must stay within 20 ps at every corner; the block's
constraints already count that skew in the uncertainty between the clocks
(50 ps for setup and 28 ps for hold, against 30 ps and 8 ps inside a clock).
``clk_cfg`` must never run faster than half of ``clk_core`` or lose its phase
relation while either reset is released.

Both clock pins are on the south edge at the central channel. Inside the
block, ``clk_core``'s tree runs along the spine to the four column stations
and the eight lane clock pins, and each lane's own tree adds about 253 ps
(lane run R9, sign-off S7). ``clk_cfg``'s shallow tree is delayed at its root
to ``clk_core``'s mean register arrival, so both clocks reach their
registers together. The port budgets below count from the mean clock arrival
at the registers on port paths, so the SoC's clock tree should place its
launch and capture registers at the block's insertion delay, which the
hand-off SDC gives as numbers.

Measured clock arrival at the port registers (mean over the registers on
port paths; frozen top R12, sign-off S11; the lanes enter through their
abstract, so these are estimates):

=============  ========  ========  ========
clock          SS        TT        FF
=============  ========  ========  ========
``clk_core``   548 ps    401 ps    318 ps
``clk_cfg``    571 ps    421 ps    332 ps
=============  ========  ========  ========

The skew among the port registers is 16.9 ps at SS (33.4 ps at FF) for
``clk_core`` and 1.7 ps for ``clk_cfg`` (limits 50 ps and 100 ps).
After the kit-update ECO (top E5, sign-off S15p; estimates in the same
way) the means are ``clk_core`` 556, 408 and 324 ps and ``clk_cfg`` 572,
422 and 332 ps at SS, TT and FF, and the skew among the port registers
17.6 ps at SS (28.9 ps at FF) for ``clk_core`` and 1.6 ps for ``clk_cfg``.
The lane's own tree after the ECO reaches its port registers at 257 ps at SS
(S13; 253 ps in R9, S7).

Resets
------

Both resets may be asserted at any time and released asynchronously; the
block synchronizes the release in two stages. Hold ``rst_core_n`` low for at
least 32 ``clk_core`` cycles and ``rst_cfg_n`` for at least 16 ``clk_cfg``
cycles, with both clocks running. No order is needed between them, and either
reset may be applied alone. A core reset alone keeps the weights, biases,
grids and shifts, so software only has to restart the point stream; a lane
access whose response has not reached the configuration side when that side
sees the reset ends with SLVERR, and a request to 0x9000 to 0xEFFF or a
broadcast read is answered SLVERR at once during the reset, while top
register accesses go on. The configuration reset's
minimum covers the longest lane read round trip (14 ``clk_core`` cycles), so
no later read returns old data. During scan shift both resets are held high.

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
marks the last record of a tile of the record's own lane; the transfers
between two ``rec_tlast`` can belong to several lanes, so the NPU groups
records by the lane field. FRAME_COUNT and the frame-done interrupt give the same
event to software.

Throughput
----------

This implementation is built with one linear column (``LINEAR_COLUMNS`` = 1),
chosen so that the lane's size comes nearest the planned cell count. A lane
then retires a 512-point tile in at most about 10,300 cycles, within the
11,000-cycle budget that the requirements give for one column. The bench's
sustained workload measured 9,810 cycles. The point stream is held off with
``pts_tready`` while all lanes are busy.

Port budgets and loads
----------------------

Each budget is the part of the cycle that belongs outside the block, counted
from the mean clock arrival at the block's port registers, the same at setup
for inputs and outputs. Hold outside is 0 ps (an input may change at the clock
edge; an output holds from the edge on). Every data port is launched from or
captured by a register, with a buffer at the port.

======================================  =========  ==========  ===============
ports                                   clock      outside     inside
======================================  =========  ==========  ===============
point stream in (``pts_t*``)            clk_core   450 ps      550 ps
``pts_tready``                          clk_core   450 ps      550 ps
``rec_tready``                          clk_core   500 ps      500 ps
record stream out (``rec_t*``)          clk_core   500 ps      500 ps
AXI4-Lite in and out, ``cfg_irq``       clk_cfg    800 ps      1,200 ps
``scan_en``, ``scan_in``, ``scan_out``  clk_scan   4,500 ps    5,500 ps
======================================  =========  ==========  ===============

The constraints take a BUFx4 (ASAP7, RVT) as the driver of every input and
5 fF on every output, with a 250 ps transition limit. The scan ports are timed
only in the shift mode (``clk_scan``, 10 ns); ``scan_out`` is driven only by
the last flop of a chain and is not sampled in use. ``test_mode`` is static.

Pins
----

Points enter on the west edge and records leave on the east edge, both at the
spine's height. The scan ports of lanes 0 and 4 (chains 0 to 3 and 16 to 19)
are on the west edge with the points, those of lanes 3 and 7 (chains 12 to
15 and 28 to 31) on the east edge with the records. AXI4-Lite, clocks,
resets and the other test ports are on the south edge at the central
channel.

Power and bumps
---------------

The block routes signals on M1 to M7 and leaves M8 and M9 to its supply mesh,
pairs of 1.6 um straps every 5.4 um on each. The mesh expects bumps 50 um
apart for each rail, VDD and VSS in a checkerboard centred on the die, each
over two straps of its rail under a 16 um pad; the block's sign-off enters a
bump as feed points on those straps (``make bumps`` writes them from the
final database). The static drop budget of 3% per rail is shared as 0.75%
inside the lane, fed at its M6 pins, and 2.25% in the top. Each SRAM enters
the drop analysis at its Liberty power plus 3 mW (about 5.8 mW), above the
3 mW that the requirements take, so the figures are on the safe side; they
rest on the SRAM's typical-only model and are estimates. Measured worst
static drop: the lane 0.347% (R11, S9; 0.353% after the ECO, S13), the top
with its lanes VDD 1.59% and VSS 1.48% (R12, S11); the top's figure after the ECO is not yet measured. The block draws
307.7 mW in S11 (the lane 37.8 mW, of which 23.3 mW
in its SRAMs); the SRAM share is an estimate on the typical-only model.

Scan
----

Drive ``test_mode`` high and ``scan_en`` as the shift enable, with the scan
clock (10 ns) on both clock ports and both resets high. There are 36 chains:
four per lane (chains 4k to 4k + 3 for lane k, about 1,563 flops each), three
for the top's ``clk_core`` flops (about 2,324 each) and one for its
``clk_cfg`` flops (112), which sets the shift at 2,324 cycles. The scan flops
of this kit have only an inverting output, so the data inverts at every stage
of a chain. ``scan_in`` and ``scan_en`` carry data only in shift; ``scan_out``
is valid only in shift. Every clock gate opens while ``scan_en`` is high, and
``test_mode`` routes the reset ports past the synchronizers.

Lane abstract
-------------

The lane is hardened once and placed eight times. Its hand-off views are a
LEF abstract (ports on the north edge, supply pins as M6 straps, M1 to M6
blocked), a Liberty timing view at each of the slow, typical and fast corners,
the netlist, the SPEF and the GDS. Each Liberty view is written in a session
with that corner alone, from constraints without a driving cell, so that its
arcs carry neither another corner's delays nor a clock driver. The views rest
on the lane's routed extraction and the SRAMs' typical-only model, so timing
taken through them is an estimate; flat timing of the whole block reads the
lanes' netlists and SPEF instead (``tests/flat_timing.sh``).

The views understate the hold requirement of the lane's inputs, by 9 to
11 ps in the fast view and 16 to 20 ps in the slow one. Read in the lane
alone on RL3 (its final database and extraction, each corner in a session of
its own, ``make lane-view-gap``), the widest gaps are on ``pt_data`` (20.2 ps
at SS, 11.2 ps at FF) and the narrowest on ``rc_credit`` (15.6 and 8.9 ps);
on the ECO lane E3 the fast view's gaps were 9 to 11 ps as well
(runs/eco-4.rst). The cause is the constraints' on-chip variation:
``write_timing_model`` writes its arcs without the timing derates (5% early
and late on cells and wires). A view written in the same session with the
derates unset is the same file byte for byte, and with the derates unset
the lane's own paths need what the view's arcs state (runs/release.rst).
The gap is therefore the derates on the lane's clock path to the capturing
register (about 145 ps at FF and 255 ps at SS) and on the data's path from
the pin, which a tool that times the top through the view does not apply to
a constraint arc. A tool that times the top through the views should add
the slow corner's gap, about 20 ps, to its hold margin at the lane's inputs
(the top's own fix-up stage reads hold at the lanes' clock pins with 29 ps
of uncertainty, the constraints' 8 ps and that gap, at both corners), derate
the views' check arcs by its own variation, or time the block flat. Setup
arcs are optimistic by the same 5% of the clock and data paths, so setup
across the lanes' pins is judged by flat timing as well.

The clock-to-output arcs carry the same gap for hold at the lanes'
outputs: on R17 the fast view puts ``rc_data[126]`` 192.6 ps after the
lane's clock pin, where the lane's own path with the derates reaches it
after 186.0 ps, so a top timed through the views reads hold 6.6 ps better
at the registers that the lanes' outputs feed than flat timing does
(runs/slow-hold.rst). A tool that times the top through the views should
keep that much more hold margin there as well; the top's own fix-up stage
gives the clock pins of those registers 15 ps of hold uncertainty, the
constraints' 8 ps and that gap.

Hand-off views
--------------

``make handoff`` writes the views of the frozen design and of the kit-update
ECO under ``build/handoff/frozen`` and ``build/handoff/eco``: each level's
GDS (the top with the lanes merged), netlist, SPEF and the SDC of each mode
(``func`` and ``shift``), and the lane's LEF and Liberty views, with a
``MANIFEST`` that names each file, its checksum and the run that made it. The
kit has one set of extraction rules, so one SPEF serves every corner.
``make handoff-frozen`` builds the frozen set alone.

Kit update
----------

The kit update bans every SLVT flip-flop and latch, the x1 inverter of every
Vt and every four-input AOI and OAI cell, and raises wire capacitance by 10% on
M1 to M3 and 6% on M4 to M7. ``make kit`` applies it to copies of the installed
kit, and ``make lane-eco`` and ``make top-eco`` re-close the frozen databases on
it: each banned instance is replaced by the nearest legal cells of the same
function, the routed repair stage closes timing again, and the level is routed
again; the routed repair then routes only the nets of the cells it changed.
Ports, pins, their order and the outlines stay as frozen, and the lane's LEF
abstract after the ECO is the frozen one byte for byte, so the top's
floorplan and the SoC's view of the block do not change.

In the lane (E3, sign-off S13: SIGNOFF PASS) the ECO replaced 5,011 banned
cells: 4,305 x1 inverters became x2 and 706 four-input AOI and OAI cells
became an AO or OA cell with an x2 inverter after it; no SLVT flop or latch
was in use. Beyond that it added 3 cells and resized 2 (0.01% of the
lane). Setup at SS went from +151.2 ps to +141.9 ps, hold at FF from
+3.2 ps to +1.85 ps, power from 37.8 mW to 38.0 mW.

At the top (E5, then E10) the ECO replaced 5,833 banned cells (5,512 x1
inverters, 317 AOI and OAI cells, and 4 SLVT scan flops taken to LVT) and
routed the top again; its routed repair added and resized cells (366
changes beyond the replacements on E5, 1.20% of the frozen top's cells).
Its mend then split one clock leaf of station 3, put BUFx6f repeaters on
the long nets between channels and routed every net again with those nets
on M4 to M7, and a last stage repaired hold. Sign-off S19 on E10: SIGNOFF
PASS, setup +63.5 ps at SS, hold +5.8 ps at FF, worst slew 223 ps, clock
slew 30.1 ps, static drop VDD 1.60% and VSS 1.49%, 308.9 mW. Flat timing of
E10 misses hold at FF by 3.0 ps on three station to lane paths, the view's
gap above, so the ECO design is not closed; the fix-up stage that reads
hold with that gap ran on E11 (runs/eco-4.rst). The hand-off views of the
ECO design build by ``make handoff-eco``.
