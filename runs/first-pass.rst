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
