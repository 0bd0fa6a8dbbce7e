Closure, first round
====================

The first pass left eight misses open (first pass to GDS). Each was traced to
its cause on the first-pass databases and reports before any new run, and all
the fixes went into one run of both levels (C1). The run table has the
figures.

The lane's register comparison
------------------------------

Sign-off's ``rtl`` check found 118 registers of ``u_ingest``, ``u_linear`` and
``u_scatter`` whose next state differed from the RTL, while the gate-level
bench and ``equiv`` passed. The names gave it away. The synthesized netlist
holds ``histogram_x`` as two words of 80 bits::

    DFFHQNx1_ASAP7_75t_L \histogram_x[0][10]$_SDFFCE_PN0P_     (entry 1, bit 0)
    DFFHQNx1_ASAP7_75t_L \histogram_x[1][0]$_SDFFCE_PN0P_      (entry 8, bit 0)

Synthesis had widened the 16 x 10-bit array into a memory of two 80-bit words
before mapping it to flops, and the same happened to the linear unit's product
arrays. Sign-off reads the RTL's ``histogram_x[1][0]`` as entry 1 bit 0, so the
names that exist on both sides point at different bits. The lane's synthesis
now maps every memory to word registers in the canonicalize step, ahead of the
widening (flow/vxe_lane/canonicalize.tcl). On the floorplan database of C1 the
check then proved every register in 70 s instead of failing after 712 s::

    FAIL  rtl   7 of 8 items passed, 70 s
            fail pending/*: nothing fails under the pending row vxe_lane:rtl: remove the row

Cell area at synthesis fell from 7,769.7 to 7,729.4 um2 and the flop count
from 6,300 to 6,295. The floorplan's own sizing then gives a lane 0.432 um
narrower (117.504 x 118.8 um).

The lane's two routing markers
------------------------------

Both markers sat at the first read-data pin of the upper SRAM of a stack, on
M4, against the lower SRAM's obstruction::

    violation type: Metal Spacing
        srcs: net:a_rdata1\[0\] inst:u_sram_a0/u_ram
        bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4

``rd_out[0]`` lies 48 nm above the SRAM's lower edge, and the stacks were
placed flush, so the pin's wire ran 48 nm from the neighbour's full-area M4
obstruction, which is wide metal with a larger spacing. The upper SRAM of each
stack now sits 0.48 um (ten M4 pitches) higher, which keeps both on the M4
track grid.

The top's scan-port setup misses
--------------------------------

All 11 setup misses in the functional mode ran from a scan input across the
die to a lane's first chain flop (-125 ps on ``scan_in[30]`` to
``u_lane7/scan_in[2]``, 380 ps of wire). The flow's own mode gives the scan
ports ten cycles, as the shift clock does, while sign-off timed them at 1 GHz
in the functional mode. With ``scan_en`` held low no scan flop selects SI, so
nothing a scan input carries is captured in use. The functional mode now has a
false path from ``scan_in``, and tests/scan_ports.sh proves on both final
databases that every load of a scan input, through buffers and inverters, is
an SI pin whose SE follows ``scan_en``, or a lane's scan input whose
``scan_en`` does. On the first-pass databases::

    scan_ports: 36 scan inputs reach 4 SI pins and 32 lane scan inputs
    scan_ports: PASS

Its fault mode joins one flop's D pin to a scan input, and the check fails on
that input alone. The worst port-skew misses at the slow and typical corners
(``u_station3/response_rdata_out[24]`` and ``u_station1/response_rdata_out[7]``)
are the heads of chains 34 and 33, which were port registers only through this
path.

Removal and hold from ``rst_cfg_n`` in shift
--------------------------------------------

In shift both clock ports carry clk_scan, and the reset ports' budget counts
from clk_scan's mean register arrival, 536 ps, while the configuration
synchronizer is clocked at 636 ps behind clk_cfg's balance chain (removal
-111 ps). The tester holds both resets high through the shift, and with
``scan_en`` high no reset value reaches a chain flop, so the shift mode now
sets both resets to 1 by case analysis.

The top's hold and slew misses
------------------------------

The top was built and repaired on the lane's views from its clock-tree
database, and sign-off timed it with the routed lane's views. The top is now
built on the routed lane's views, so the lane routes first and the top
follows.

The flow's extraction of the routed first-pass top read the same 90 slew
violations as sign-off (``wire9439/A`` 381.8 ps against 250 ps) and the same
hold slack at the slow corner (-16.5 ps). The long nets behind them were
scan-input wires from the south edge to the lanes (about 190 um per buffer)
and inter-station record wires driven by x1 inverters (72 um), which repair
at global routing had seen shorter. A larger flow margin would have cost
much: repairing the routed top with the flow's hold margin raised to 20 ps
found 8,634 endpoints to buffer. The top now has a repair stage on the routed
database (``make top-eco``, flow/eco_repair.tcl) that extracts the wires, reads
the extraction at both corners, repairs slew with a 10% margin, then setup,
then hold with a 5 ps margin, legalizes, updates the changed nets' global
routes and routes again in detail. On the first-pass top its repair took::

    [INFO RSZ-0034] Found 108 slew violations.
    [INFO RSZ-0038] Inserted 118 buffers in 104 nets.
    [INFO RSZ-0046] Found 511 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 497 hold buffers.

That trial was stopped in detailed routing to leave memory to the runs of
both levels, so its end figures were not read. Detailed routing after the
repair starts from the whole design's guides.

Other changes in C1
-------------------

The lane keeps a hold margin of 15 ps instead of 10, since sign-off read the
lane's hold 7 ps below the flow's margin and flat timing reads a block's own
hold a few ps worse than the block alone.

The lane of C1 (R7, S5)
-----------------------

The lane routed clean after ten iterations (2 h 17 min, with two other
routing runs on the machine)::

    15,348  2,451  1,807  234  118  66  32  16  16  0   violations after each iteration

The 16 that stood through three iterations lay at the weight-bank clock gates
of ``u_linear`` near (44 to 47, 78 to 80) um, the spot of the first pass's
R1 and R2, and the stubborn-tile iteration cleared them. The SRAM pins had no
marker. Its sign-off (S5) first ended FAIL on nothing but the pending rows of
routing and record, which it wrote with ``--record``; with the rows cut, the
second run gave::

    SIGNOFF PASS vxe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=========================  ====================  ====================
figure                     first pass (R3, S1)   C1 (R7, S5)
=========================  ====================  ====================
setup at SS                +76.2 ps              +140.9 ps
hold at FF                 +3.0 ps               +8.3 ps
routing markers            2                     0
rtl                        118 registers open    7 of 7
clock latency, skew        278 ps, 51.7 ps       253 ps, 46.3 ps
port skew                  33.9 ps               35.0 ps
clock slew at TT           47.6 ps               47.2 ps
IR drop                    0.355%                0.347%
power                      38.0 mW               37.8 mW
placed cells               41,825                42,953
utilization, routed        59.6%                 60.5%
SLVT share                 17.9%                 18.2%
die                        117.936 x 118.8 um    117.504 x 118.8 um
=========================  ====================  ====================

Setup gained 65 ps, most of it probably from the smaller synthesized netlist
and its placement, since no timing setting changed; this was not traced
further. Utilization and SLVT share come from the flow's own report on the
final database (flow/report_place.tcl).

The top of C1 (R8)
------------------

The top was built on R7's hand-off views; clk_cfg's balance chain came out at
20 stages (512 ps, against 544 ps on the early views of the clean run). The
flow's own extraction of the routed top read, before repair::

    ECO before: setup 14.9 ps, hold -18.1 ps, slew violations 122, capacitance violations 0

(setup in the flow's own mode). The repair stage then took 141 slew pins and
279 hold endpoints (228 hold buffers), but its detailed routing crashed
(exit 139) after reporting ``checkConnectivity break`` on 924 nets, many of
them lane-port and scan nets. The rip-up step had found no wire left to
destroy on the changed nets, so some nets of moved cells probably kept wires
that no longer met their pins; this was not traced further. The repair stage
is out of the make chain until it is fixed, and R8 was finished and signed
off from its routed database as it came from detailed routing.

Its sign-off (S6) ended FAIL on crossings, clocks and levels, and OPEN on the
rest. Clocks and levels failed only on their stale pending rows: the port
skew now passes, since the chain heads left the port paths with the false
path, and the top takes the lane's PASS. Crossings found the 32 scan inputs
into the lanes, which the false path makes asynchronous; they are now listed
as static crossings in the functional mode, which a run of that check alone
passed. The whole sign-off was not run again.

=============================  =================  ==================
figure                         clean run (S4)     C1 (S6)
=============================  =================  ==================
setup at SS, func              -146.6 ps (15)     met
hold at SS, func               -29.9 ps (393)     -18.1 ps (10)
hold at FF, func               -13.3 ps (290)     -9.5 ps (20)
removal, shift                 -92.8 ps           met
port skew                      94.5 ps            within 50 ps
slew pins over 250 ps at SS    117                122 (worst 332 ps)
IR drop VDD / VSS              3.27% / 5.79%      2.92% / 4.56%
levels                         lane OPEN          pass
=============================  =================  ==================


The top's IR drop
-----------------

With each lane at its own run's power, the clean run's top failed IR drop
(runs/make-signoff.rst). Counting only the top's own 5.1 mW, VSS still
dropped 40 mV, so the cause is in the top's grid. Along the spine's upper
row the VSS rail rose in triangles from the channels at x = 120, 250 and
380 um to 40 mV between them::

    x (um)   120  135  150  165  180  195  210  225  240  250  265  280  295
    mV         1   12   26   36   38   40   34   22   10    1   11   23   27

The spine's first and last rails are VSS, and the macro grid's halo of
0.54 um, equal to the rows' halo, ends the M5 straps exactly at those rails,
so they get no via to M5 and are fed only in the channels. With the grid
rebuilt on the clean run's final database (an IR experiment, not a flow run)
the drop read:

==============================================  =======  =======
top grid                                        VDD      VSS
==============================================  =======  =======
as built                                        3.27%    5.79%
macro-grid halo 0.27 um                         3.27%    2.73%
and M7 straps at 5.4 um pitch                   2.76%    2.36%
and M8, M9 straps 2.0 um wide at 5.4 um pitch   1.48%    1.36%
==============================================  =======  =======

The worst nodes that remain are the lanes' own feed nodes at their centres,
which the analysis loads with each lane's whole current. M8 and M9 allow at
most 2.0 um. These three changes are for the next top run.

