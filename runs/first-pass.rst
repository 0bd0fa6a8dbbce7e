First pass to GDS
=================

Both levels were taken from synthesis through the clock tree, routing, fill
and GDS with the full-size design and the planned floorplan. Four things had
to change on the way. This record gives the runs that showed them; the run
table has the figures.

Top clock tree on the placed lane's views (TT1)
-----------------------------------------------

The first lane views were written from the placed lane, whose clock is still
ideal. Its clock pin then carries every flop's pin, and the Liberty view said
so::

    pin("clk_core")  capacitance : 1996.0903;  max_clock_tree_path : 1292.90820

The top's tree builder balanced its registers against that insertion with a
1.45 ns chain of delay buffers, and the top's registers ended between 1.67 and
6.78 ns of latency (setup -6.7 ns). Views written from the lane's clock-tree
database give an insertion of 248 to 344 ps at the slow corner, and the top is
now built on those (the early views, below).

clk_cfg against clk_core at the top (TT2)
-----------------------------------------

The tree builder balances each clock alone. clk_core's registers at the top
wait for the lanes' insertion delay, while clk_cfg's few hundred flops have a
shallow tree, and every path between the two clocks is timed. On the views
from the lane's first tree the mean register arrival of clk_cfg was 449 ps
before clk_core's, hold on the crossing paths was -259 ps, and hold repair
stopped at its buffer cap (RSZ-0060 after 6,299 buffers). The top's own
post-CTS step now puts a chain of BUFx4 at clk_cfg's root until the two mean
arrivals agree::

    Clock balance: clk_cfg 571.6 ps behind clk_core
    Clock balance: 22 stages of BUFx4_ASAP7_75t_L, clk_cfg now 12.3 ps behind clk_core

The first try of the flow-mode multicycle on ``scan_en`` counted its hold
cycles on the launching clock, which left hold 9 ns short on the paths into
clk_cfg's flops; the multicycles are now taken on the capturing clock
(``-end``).

Lane routing stalls beside the weight-bank clock gates (R1, R2)
-----------------------------------------------------------------

The first routed lane (R1) converged to 52 violations and then stayed there
through the stubborn-tile iterations, after 89 minutes::

    15,435  2,355  1,655  207  86  57  52  52   violations after each iteration

All of them lay in one 8 x 6 um spot at (44 to 48, 79 to 85) um, on the nets
of the weight-bank clock gates and their subtree roots. The spot was 98%
filled: 39 BUFx24 clock buffers, 15 ICGx2 and 42 scan flops. With the tree
limited to BUFx4 to BUFx12 (R2) the lane routed to 64 violations in the same
spot, so the buffers were not the cause. The 40 weight and bias gates are
placed beside the configuration decoder that drives their enables, and their
subtree roots follow them. R3 moves every clock gate of the lane to the
middle of the registers that it clocks before the tree is built; 48 gates
moved.

Early lane views for the top
----------------------------

The top is placed, clocked and routed on views that the lane writes from its
clock-tree database (``make lane-early``), so the top no longer waits for the
lane's detailed routing. The LEF is the same as the routed lane's (pins, and
M1 to M6 obstructed over the whole core); the Liberty insertion comes from
estimated wires. The top's GDS takes in the routed lane's GDS, and sign-off
times the top with the routed lane's views. The closing notes say that such
a top may miss hold by some tens of ps against the final views.

The top on the R2 lane's early views routed to no violations in 35 minutes of
detailed routing (10,896, 1,148, 803, 30, 0), with 1,770 hold buffers from the
global-route repair and setup +11.9 ps there. It was rebuilt on R3's views.

The routed lane (R3)
--------------------

With the gates at their registers the lane routed down to two markers in 64
iterations of detailed routing (108 minutes from the tree to GDS on six
threads)::

    9,464  1,892  1,400  155  15  5  5  ...  2   violations after each iteration

Both are M4 spacing between the first read-data net and the obstruction of
SRAMs ``u_sram_a0`` and ``u_sram_b0`` (at 18.868, 44.184 and 99.048, 44.184
um), where the macro's pin meets its own blockage. Sign-off's DRC found no
error beyond the kit's stock markers.

Sign-off of the first pass (S1, S2)
-----------------------------------

Both levels had the whole ``signoff run`` in both modes. Both runs ended FAIL
because the pending list of the trial netlist still held rows for checks that
now pass (``nothing fails under the pending row``); the list has been cut to
the items that miss. Against it the lane is OPEN on routing (the two markers),
rtl and record, and the top on the items below. The top's fault case (the
four-state simulation on a planted reset fault) failed as it must, so the
faults check passed; the top's whole run took 39 minutes with seven jobs.

==========================  ==============================  ==============================
figure                      lane (S1)                       top (S2)
==========================  ==============================  ==============================
setup, SS                   +76.2 ps                        -125 ps (11 scan-port paths)
hold, FF                    +3.0 ps                         -12.2 ps (50 endpoints)
hold, SS                    +16.0 ps                        -16.5 ps (165 endpoints)
clock latency, skew         278 ps, 51.7 ps                 see clocks
port skew                   33.9 ps                         77.8 ps at 3 of 564 (limit 50)
clock slew                  47.6 ps                         within limit
static IR drop              0.355% (limit 0.75%)            VDD 0.31%, VSS 2.12% (limit 2.25%)
power                       38.0 mW (23.3 mW SRAMs)         top's own cells 5.1 mW, lanes by their own run
router markers, DRC         2, none beyond stock            0, none beyond stock
==========================  ==============================  ==============================

What the top's misses come from:

* Setup, func. ``scan_in[30]`` to ``u_lane7/scan_in[2]`` and ten more scan-port
  paths cross the die from the south pins to the upper lanes. The flow's own
  mode gives the scan ports ten cycles, as shift does, but sign-off's
  functional mode times them at 1 GHz with 450 ps outside the block.
* Hold. Lane outputs into the stations' record slots (``u_lane0/rc_data[9]``
  to ``u_station0/gen_slot[0].held[9]``) and the response path from
  ``u_cfg_core`` into ``u_cfg_slave``. The top was balanced on the lane's
  early views, whose insertion differs from the routed lane's.
* Shift. ``rst_cfg_n`` to the second stage of its synchronizer misses removal
  by up to 111 ps and ``cfg_active`` hold by 62 ps, with the reset timed as a
  plain input in shift.
* Slew. 90 pins at SS over 250 ps, the worst on repair wires (``wire9439/A``,
  382 ps).
* Port skew. Three of the stations' and collector's port registers sit on
  gated branches 78 ps from the mean.

The lane's ``rtl`` check finds 80 registers whose next state differs from the
RTL and 38 that it cannot match, all in ``u_ingest`` (``histogram_x``,
``histogram_y`` and ``histogram_z`` element 1), ``u_linear`` (slot 0's
``pair``, ``low`` and ``high``) and ``u_scatter.total``. The same netlist
passes the bench at gate level, and equiv passes between it and synthesis.
The cause was not found in this pass, and nothing was changed to hide it.

The project's own checks on these databases: scan shift passes on all four
lane chains and all 36 top chains (lane chains 1,563 flops, inverting; top
chains 2,324 and 112, not inverting), and its fault case fails the chain it
breaks and only that one; the four-state simulation passes; flat timing is
in the table below.

Flat timing (``tests/flat_timing.sh``: sta with both final netlists, the top's
SPEF and the lane's under each of its eight instances), against the top's
hierarchical run S2:

=====  ======  ===================================  ==================================
mode   corner  flat                                 hierarchical (S2)
=====  ======  ===================================  ==================================
func   SS      setup -98.8 ps, 13 endpoints         setup -125 ps, 11 endpoints
func   FF      hold -12.2 ps, 53 endpoints          hold -12.2 ps, 50 endpoints
shift  SS      setup +4,367 ps                      met
shift  FF      hold -82.3 ps (rst_cfg_n removal)    removal -66.8 ps, hold -39.9 ps
=====  ======  ===================================  ==================================

Flat and hierarchical agree on where the top misses. Flat is 26 ps better on
the scan-port setup paths, which end inside a lane, and 15 ps worse on the
shift-mode reset path. The script leaves registers behind a clock gate whose
enable is held at 1 untimed, as OpenSTA does, so in shift it does not time the
gated registers that sign-off times.

Not done in this pass: a routed top on the routed lane's own views, and the
runs/signoff.csv record.
