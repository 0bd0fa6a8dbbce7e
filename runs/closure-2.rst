Closure, second round
=====================

The first round left the lane signed off (S5 on R7) and the top open (S6 on
R8): hold, slew, IR drop, a repair stage that crashed, and no record row. This
round took each class to its cause on R8's database and reports, and put the
fixes into one run of each level (R9, R10). Scratch runs on R8's database and
on R7's views (X1 to X4) judged the fixes before that.

The repair stage on the routed database
---------------------------------------

R8's repair ran repair_design and repair_timing on the routed top with its
extraction, legalized, ended an incremental global route and destroyed the
wires of every net whose pins had changed or moved. Detailed routing then
stopped::

    ECO: 680 cells new, moved or resized; 0 nets lose their wires here, 1227 nets to route
    Error: checkConnectivity break, net record\[713\]
    ...                                        (924 nets)
    make: *** [run] Error 139

The legalizer had run with every cell free and moved some 230 unchanged
cells up to 34 um, and the incremental global route had already taken the
wires of the nets it rerouted. In X1 the unchanged cells were locked around
legalization and the wires went before the global route ended (453 cells,
460 nets losing their wires, 847 to route). The router then printed guides
that missed pins on nets nobody had touched, although the routed database's
own guides covered them (``net7243``, whose pin ``u_cfg_slave/_912_/A`` lies
inside its stored M1 guide)::

    Error: net7243 1 pin not visited #guides = 16

and after its first iteration it found 3,712 connectivity breaks and crashed
the same way. The incremental global route in a fresh session evidently
rebuilds guides that do not fit the nets it did not route; we did not trace
it further inside the tool.

X2 destroyed every signal wire and routed the whole top again from a full
global route: 0 markers after the router's own iterations, no crash, but the
new wires undid much of the repair (before and after, flow mode, extracted)::

    Repair before: setup 14.9 ps, hold -18.1 ps, slew violations 122
    Repair after:  setup 36.9 ps, hold -53.5 ps, slew violations 45

X3 kept the wires of untouched nets, destroyed those of changed nets and ran
a full global route, which routed only the 855 nets without wires (14,906 um
of 440,650). The router broke 5,977 nets again and crashed. Detailed routing
on this tool build does not survive a routed database whose guides it did not
make itself, so the stage now routes every signal wire again from a full
global route (flow/repair_routed.tcl), and runs a second round where the new
wires leave misses. That costs a full detailed route of the level a round
(about 35 minutes at the top) and moves slack a little on every net, which is
why X2 ended with misses that its edits had removed. A lane without misses is
not routed again. One more tool fault showed on the lane: resizing outside a
global route in progress crashed in the router's callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

so the edits run inside an incremental global route whose guides are then
discarded.

The first lane run through the new stage (R9, no edit needed: setup 25.5 ps
in the flow's own mode, hold 3.2 ps, no slew miss) came out of sign-off with
4,232 corner-spacing markers on M2 to M4 and 148 wires missing from the GDS,
although its routed database passed sign-off's routing check alone. Two
probes on that database, fill taken out and put back, and an incremental
global route around a legalization, each passed the same check. The step
left that reads the wires is the stage's extraction, which reorders them, and
we took it to be the cause without a probe of its own. Every
round's database is now written before it is extracted, and the stage hands
on the source database itself when nothing was edited.

The lane's routing hot spot
---------------------------

The 40 clock gates of the weight and bias words had been moved to the middle
of the registers they clock. Each word is bit-sliced across the whole
multiplier, so all 40 middles coincide: on R7's placed database 24 gates sat
in one 4 x 4 um bin (36 in two), at 95% cell density. Each gate now takes its
own slot of a 3.0 um by 8-row grid, the free slot nearest its middle (39 of
48 gates went to a neighbouring slot), and the gates spread over a 15 x 16 um
area. Detailed routing of R9:

=====  ======  =====  =====  ====  ====  ====  ====  ===========================
run    0th     1st    2nd    3rd   4th   5th   6th   end
=====  ======  =====  =====  ====  ====  ====  ====  ===========================
R7     15,348  2,451  1,807  234   118   66    16    16 for three iterations, 0
                                                     only in the stubborn-tile
                                                     pass
R9     14,854  2,464  1,647  190   10    0                 0 in the ordinary
                                                           iterations
=====  ======  =====  =====  ====  ====  ====  ====  ===========================

R9's detailed route took 72 minutes, with two other runs sharing the machine.

Hold at the top
---------------

R8 carried 9,041 hold buffers (named ``holdN``; the flow's log counts 8,431
insertions) for its 7,092 flops. flow/hold_classes.tcl follows each through
its buffers to the start and end of the paths it serves. A buffer that serves
two classes (most often a QN net that feeds the next flop's SI and some logic)
counts once in the total and is listed as shared:

================================  ===========  ===========  ===========
class                             R8 tree      R8 final     X4 tree
                                  alone (sh.)  alone (sh.)  alone (sh.)
================================  ===========  ===========  ===========
scan hop, top flop to top flop    2,719 (1,466)  2,939 (1,521)  210 (90)
lane to top flop                  1,123 (8)    2,220 (8)    1 (0)
data, top flop to top flop        1,272 (1,589)  1,403 (1,670)  2,233 (290)
input port                        761 (67)     762 (67)     788 (174)
clk_core to clk_cfg               30 (57)      30 (69)      29 (37)
top flop to lane                  0 (67)       0 (89)       8 (7)
scan ports, output ports          10 (12)      10 (12)      12 (3)
all                               7,511        9,041        3,580
================================  ===========  ===========  ===========

The scan hops were the largest class. The chains were stitched by location
alone, so 2,385 of the 7,080 hops joined flops under different clock gates
(31 gates, the register tree and clk_cfg), and 81% of those carried hold
buffers, against 3.3% of the hops inside one group. A hop is QN straight to
SI (29 ps at FF), and the gates' branches differ by a median 42 ps at FF with
no common path below the gate. At the top each chain now visits the flops of
one gate before the next (``SCAN_BY_GATE``), with the chains' split and their
lengths as before.

The second class was the lanes' outputs into the stations. The lane's fast
view gives 126 to 161 ps of internal clock tree and 191 ps of clock-to-output,
and the stations' gated flops were clocked a median 191.5 ps after the lane's
pin at FF. Three BUFx8 delay cells after the tree on each lane's clock pin
(42 ps at FF, 71 ps at SS) took that class from 1,123 buffers after the tree
to one. The paths into the lanes had about 100 ps of hold to give.

R10, the top on R9's final views, counted 4,393 hold buffers after the tree,
5,092 after routing and 5,151 after its routed repair (R8: 7,511 and 9,041).
The lane-to-station class came back to 364 after the tree and 745 routed on
R9's views, where R7's had left one in X4; we did not trace the difference.

X4 was the top on R7's views with both changes, the new grid, the long-wire
repeaters and a 50 ps setup margin, taken to global routing. Its hold
buffers after the tree fell from 7,511 to 3,580, and global routing added 92
insertions where R8's added 1,530. The data class grew from 1,272 to 2,233 on
paths inside and between the stations (``u_station1`` to itself 894,
``u_station0`` to ``u_station1`` 525), which we did not trace in this round.

The top's static drop
---------------------

The spine's outermost VSS rails end 0.54 um from a lane, and the lanes'
macro grid kept a halo of the same 0.54 um, so pdngen put no via from those
rails up to M5 and they were fed only from the channels. On the clean run's
routed top (R6) each grid below was built again with ``pdngen -ripup`` and
sign-off's drop analysis repeated with the same power list (each lane at its
own run's 38 mW) and bump feed points generated for each grid:

==========================================  ======  ======  ==================
grid                                        VDD     VSS     M7 / M8 / M9 area
==========================================  ======  ======  ==================
as built, halo 0.54 um                      3.27%   5.79%   10 / 29 / 29%
halo 0.27 um                                3.27%   2.73%   10 / 29 / 29%
and M7 every 5.4 um                         2.76%   2.36%   19 / 29 / 29%
and M8/M9 1.2 um every 5.4 um               1.94%   1.78%   19 / 43 / 43%
and M8/M9 1.6 um every 5.4 um (built)       1.65%   1.52%   19 / 57 / 58%
and M8/M9 2.0 um every 5.4 um               1.48%   1.36%   19 / 71 / 72%
M7 every 10.8 um, M8/M9 2.0 um every 5.4    1.94%   1.73%   10 / 71 / 72%
==========================================  ======  ======  ==================

The worst node was always the centre of a lane far from a bump column
(``u_lane4`` for VDD, ``u_lane1`` for VSS), because sign-off draws a lane's
current at the middle of its M6 supply pins. The three runs that differ only
in the M8/M9 width fit a straight line in the mesh's sheet resistance per rail
exactly (4.4 mV per ohm/square on VDD, plus 5.6 mV for the M7 columns into
the lane), which gives the sizing in the specification's power section. The
largest via currents were the M6 to M7 arrays under a lane's centre (up to
22.5 mA through the two nearest M7 columns of ``u_lane4``); the kit gives no
current limits, so no EM check was run.

Setup margin for the kit update
-------------------------------

S6's worst setup at SS was 21.7 ps, from ``rec_tready`` and ``pts_tvalid``
into the enables of the skid buffers' clock gates. A gate's clock pin sits
ahead of its own subtree, 224 ps before the registers' mean arrival from which
the port budgets count, so these paths get less than the budget's 500 ps::

    0.5000    1.0846 v input external delay
              1.2340   data arrival time  (u_collector/u_skid/u_spare_gate/u_icg/ENA)
              1.3611 ^ u_collector/u_skid/u_spare_gate/u_icg/CLK
    0.0217   slack (MET)

The flow now repairs setup to 50 ps after the tree and at global routing, and
the routed repair to 40 ps, so that the kit update's added wire capacitance
(+8.8% on the lane's nets, measured by extraction with the updated rules)
still finds 40 ps. X4 read 41.1 ps on these paths at global routing.

The routed repair on R10
------------------------

R10 was routed clean (0 markers after the fourth iteration) and its routed
repair ran two rounds, each routed again in full (flow mode, extracted)::

    Repair before: setup 54.3 ps, hold -10.1 ps, slew violations 102
    Repair round 1: 244 cells new, moved or resized, 435 nets without wires
    Repair after round 1: setup 52.3 ps, hold -6.5 ps, slew violations 36
    Repair round 2: 98 cells new, moved or resized, 347 nets without wires
    Repair after round 2: setup 57.6 ps, hold 2.9 ps, slew violations 24

The 100 um repeaters did not remove the slew misses at placement. Most of
those left are outputs of small drivers (INVx1, AO32x1) on the 70 to 100 um
record wires between stations, which the placement estimate saw within the
limit, and every full route moves them again by more than the 10% margin that
the repair aims below the limit.

Sign-off of R9 and R10
----------------------

S7 (lane R9): ``SIGNOFF PASS vxe_lane: 28 passed``. Setup +147.5 ps at SS,
hold +3.2 ps at FF (R7: +8.3), latency 253 ps, skew 49.1 ps, port skew
36.6 ps, IR 0.347%, power 37.8 mW. The lower hold margin is what the routed
repair's zero margin leaves; flat timing is within it inside the lane.

S8 (top R10)::

    SIGNOFF FAIL vxe_top (not signed off): 26 passed; failed: grid, clocks, record; open: ir, slack, electrical

==================  ========================  =============================
check               S6 (R8)                   S8 (R10)
==================  ========================  =============================
setup at SS, func   +21.7 ps                  -83.2 ps, 4 scan-out paths
hold at FF, func    -9.5 ps (20 endpoints)    +2.9 ps
hold at FF, shift   -5.7 ps                   -5.4 ps (12 endpoints)
hold at SS          -18.1 ps (10)             +4.2 ps
slew at SS          122 pins, worst 332 ps    24 pins, worst 568 ps
port skew at SS     within 50 ps              90.1 ps (135 of 561 registers)
grid                pass                      48 supply pins on no net
IR drop             VDD 2.92%, VSS 4.56%      not computed
routing, DRC, LVS   pass                      pass
==================  ========================  =============================

The four setup misses run from ``u_lane7/scan_out[3]`` to the top's
``scan_out[31]``, which the functional mode times with a 450 ps budget; the
lane clock delay adds 71 ps at SS to them (CR-3). The grid failure is the 24
delay cells: marked do-not-touch before ``global_connect``, they were skipped
by it, which also kept the drop analysis from counting their current. The
flow now connects them first; that change has not been run. The port-skew
miss (the distributor's gated input registers clocked up to 90 ps before the
mean) and the 568 ps slew pin were not traced in this round.

Flat timing on R9 and R10 (tests/flat_timing.sh)::

    FLAT func slow max worst -89.2 ps total -189.5 ps failing 4
    FLAT func fast min worst -3.3 ps total -5.7 ps failing 2
    FLAT shift slow max worst 4289.2 ps total 0.0 ps failing 0
    FLAT shift fast min worst -3.3 ps total -5.7 ps failing 2

The setup misses are S8's scan-out paths; the hold misses are two paths from
``u_cfg_core`` to ``u_cfg_slave`` that the top's own sign-off reads at
+2.9 ps. The scan shift (4 lane and 36 top chains), scan port and four-state
scripts pass, each fault case failing as it must.

Not run: ``make signoff`` from a clean checkout, and any run of the kit-update
ECO.
