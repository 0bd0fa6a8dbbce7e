make signoff from a clean checkout
==================================

``make -j2 signoff`` ran once on a fresh clone of commit 8bd3b8a, the first
pass's flow, with an empty build folder (run CL). It rebuilt both levels from
the RTL to GDS, the lane's hand-off views and the top's bump feed points, and
then ran the whole sign-off of the lane and the top. It took 2 h 42 min on six
threads a level, with the lane and the top routed side by side; the lane's
detailed routing alone took 1 h 43 min, since other runs shared the machine.

=======  ================================  =================================
level    verdict                           open or failed
=======  ================================  =================================
lane     SIGNOFF OPEN                      rtl, routing, record
top      SIGNOFF FAIL                      ir; open: slack, clocks,
                                           electrical, levels, goals, record
=======  ================================  =================================

The lane repeated the first pass (R3, S1) in every item, with slightly
different slack: setup +70.1 ps against +76.2 ps, hold +2.7 ps against
+3.0 ps, and the same two M4 markers at the SRAM read-data pins. The top's
database differs from R4's, since its early lane views came from this run's
own lane, and its misses moved with it:

=============================  =================  ==================
figure                         first pass (S2)    clean run (CL)
=============================  =================  ==================
setup at SS, func              -125 ps (11)       -146.6 ps (15)
hold at FF, func               -12.2 ps (50)      -13.3 ps (290)
hold at SS, func               -16.5 ps (165)     -29.9 ps (393)
removal at SS, shift           -111 ps            -92.8 ps
port skew at SS                77.8 ps            94.5 ps
slew pins over 250 ps at SS    90                 117
top power                      5.1 mW             309.2 mW
IR drop VDD / VSS              0.31% / 2.12%      3.27% / 5.79%
=============================  =================  ==================

The IR figures of the first pass were wrong. Sign-off counts a hardened
block with the power of its own run, and when S2 ran the lane's run was not
in its folder, so S2 counted every lane at 0 W and said so in a note::

    note: the power of vxe_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

This run found the lane's own run and counted each lane at 38.01 mW::

    note: each vxe_lane counts with the 38.01 mW of its own run
    fail drop/VDD: 3.2744 % (at most 2.25), 22.9 mV at u_lane4 (61.128, 205.923)
    fail drop/VSS: 5.793 % (at most 2.25), 40.6 mV at wire10270 (198.126, 146.34)

So the top's grid misses its 2.25% share by a wide margin. The worst VDD
nodes are the lanes' own feed points; the worst VSS nodes lie in the spine's
upper rows and the lanes above them between x = 128 and 320 um, where VDD is
at 4 to 6 mV. The cause of that asymmetry is not found yet. Each lane's
38 mW holds 23.3 mW of SRAM power: the specification's limit adds 3 mW to
each SRAM on top of its Liberty power (about 2.8 mW), where the requirements
take each macro at 3 mW.

The recipe of that commit ran the checks one after another and stopped at the
top's FAIL, so the scan shift, four-state and flat timing scripts did not run
in it. They were then run by hand on the same build; their results are below.
make signoff now runs each check as a target of its own, for make -k.

=================================  ==================================================
script                             result on the clean run's build
=================================  ==================================================
tests/scan_shift.sh lane           PASS, 4 chains of 1,563 (33 s)
tests/scan_shift.sh top            PASS, 36 chains (157 s)
tests/scan_shift.sh lane --break   PASS, the broken chain 1 alone failed (33 s)
tests/four_state.sh                PASS, no X or Z sample after release (32 s)
tests/flat_timing.sh               FAIL: func setup -110.2 ps (15), func hold at FF
                                   -13.6 ps (305), shift hold at FF -71.8 ps (309),
                                   the hierarchical misses again (536 s)
=================================  ==================================================
