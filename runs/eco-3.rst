Kit-update ECO, third round: the long nets on upper layers (E6, E7)
===================================================================

E5 (record: kit-update ECO, second round) failed its whole sign-off S15 on
slew alone: 5 pins at SS, worst 316 ps, each at the far end of a net of
about 120 um from one channel to the next along the die's south edge, on
M2. This round moved those nets to upper layers in the mend stage
(flow/mend_routed.tcl) and ran the mend again on E4's repaired database:
E6 with the nets on the clock nets' layers, E7 with the long nets given
strong drivers as well and M4 closed in the strips along the die's edges.

Where the long nets can run
---------------------------

Read on E5's routed database (scratch session, the net's wire shapes): the
lane's abstract obstructs M1 to M6 from 2.137 um inside its south edge
(``OBS`` from y = 2.137 to 118.8 um in the lane's frame), and the lanes of
the south row stand 2.16 um above the die's edge, so a strip 4.297 um high
runs under the whole row, open on every layer but for the top's rails and
one M6 strap of each supply. The north row, mirrored, leaves the same strip
along the north edge (y from 263.543 um). The top routes M2 to M7, and of
these M2, M4 and M6 run horizontally; M7 is vertical and cannot carry a
net from one channel to the next over a lane. So a net from one channel to
the next runs either in a strip or through the spine; the slow ones ran in
the south strip on M2 (``mend_net_015588``: M2 from x = 259.1 to 376.7 um,
at y = 3.93 um). By the platform's layer RC, M4 has 44% of M2's resistance
a micron and M6 26%.

The global router takes a net's layer range from its type: signal nets
M2 to M7, clock nets (those that drive no register clock pin) M4 to M7.
X10 (scratch, on E5's database, every wire removed, full global route, four
threads): the three nets over 300 ps typed CLOCK got guides of 122.5 to
123.1 um on M4 and none on M2. The mend now types the nets that it moves
CLOCK for its global route and SIGNAL again right after it.

E6: the slow nets on M4
-----------------------

E6: E4's repaired database through the mend with ``MEND_PROMOTE_SLEW=180``
(every net with a load over 180 ps on the extracted wires to the clock
nets' layers), the rest as in E5 (a BUFx4 repeater on each net with a load
over 220 ps, every signal net routed again), then the finish; twelve
threads. From its log (``5_5_mend``)::

    Mend: 12 nets routed on the clock layers: mend_net_015588 ... net15583
    Mend: 1 clock leaves split, 7 repeaters added, 8 cells new, moved or resized, 16 nets to route
    Mend: 5_5_mend_check1: 9 markers
    Mend: 5_5_mend_check2: 0 markers
    Mend after: setup 32.9 ps, hold 3.4 ps, slew violations 2, capacitance violations 0

Global route: overflow 0, M4 26.4% used. Every moved net lay on M4 for its
whole run (117 to 122 um of M4, at most 0.1 um of M2). The seven nets with
a repeater came out at 223 to 248 ps at their far ends (316 ps in E5), but
two nets left below the repeater's bar went over. S16p, ``signoff run
signoff/vxe_top_eco.toml --only timing,electrical,clocks,routing`` on E6
(three jobs)::

    fail slew/func/SS: 2 pins over; worst wire15573/A 0.2942 ns (at most 0.25), wire15533/A 0.2696 ns (at most 0.25)
    figures: ... setup_slack_ns=0.061881 hold_slack_ns=0.003366 ...

Clocks and routing passed (clock slew 30.2 ps at TT, port skew 16.9 ps at
SS).

The cause, read on E4 and E6 with the mend's own extractions at SS
(scratch sessions, ``report_net``, the wire shapes):

============  ==========  ==================  ==================  ===========
net           driver      E4: route, wire C   E6: route, wire C   far end,
                                                                  E4 / E6 (ps)
============  ==========  ==================  ==================  ===========
net15568      BUFx2 (L)   M4 117 um, 24.6 fF  M4 120 um, 32.9 fF  212 / 294
net15528      BUFx2 (SL)  M4 121 um, 13.9 fF  M4 123 um, 33.1 fF  103 / 270
============  ==========  ==================  ==================  ===========

The same length of M4 held more than twice the capacitance once E6 had put
the other long nets beside it on M4 in the strip: the nets couple. A BUFx2
then makes 226 ps at its own output (``wire15574/Y``), and the wire adds the
rest. Two things follow: a long net needs a strong driver whatever its
slew read before the route, since the route that the mend makes changes
its neighbours; and the strip's M4 carries too many long nets side by
side, while its M6, at 60% of M4's resistance a micron, is nearly empty.

E7: strong drivers, and M6 in the strips
----------------------------------------

E7's mend (``make top-eco``, flow/eco/eco.mk; the flow of commit 724e206
but for the two changes that E7 led to, below) adds:

* a repeater (``MEND_BUFFER=BUFx6f``, the driver's Vt) on every net whose
  pins span more than 100 um (half the perimeter of their box) and whose
  driver's drive in its name is below 6, driving all its loads, and on
  every net with a load over 180 ps (``MEND_SLEW_MARGIN=70``); like E5's,
  each comes to stand beside its driver;
* those nets, and every net longer than 100 um, on the clock nets' layers;
* M4 closed (a region adjustment of 1.0) in the strips between the die's
  south and north edges and the lanes' obstruction, for the mend's global
  route only, so that the moved nets' horizontal runs there take M6.

On E4 58 nets are longer than 100 um, 16 of them from drivers weaker than
BUFx6f (BUFx2 and BUFx3 repeaters of the routed repair, an INVx3 and a
BUFx2 on two configuration nets). From its log::

    Mend: 58 nets longer than 100 um
    Mend: 61 nets routed on the clock layers: ...
    Mend: 1 clock leaves split, 16 repeaters added, 17 cells new, moved or resized, 34 nets to route
    Mend: M4 closed in the strip 0.0 0.0 505.44 4.297 um for the global route
    Mend: M4 closed in the strip 0.0 263.543 505.44 267.84 um for the global route

Global route: overflow 0 (M4 30.1%, M6 23.7% used). The full route's
violation counts by iteration were 10,425, 1,313, 677, 56, 6, 6 and 0. The
router's full rule check then found 3 markers; routing the nets named again,
with every other net held, left 2, then 8, all in one spot of station 0 at
(70.6, 139.2) um::

    Mend: 5_5_mend_check1: 3 markers
    Mend: 5_5_mend_check2: 2 markers
    Mend: 5_5_mend_check3: 8 markers
    Mend: the router's check still finds 8 markers after 3 passes
    Mend after: setup 52.0 ps, hold 0.8 ps, slew violations 1, capacitance violations 0

S17p, the same partial sign-off on E7 (three jobs)::

    FAIL  routing      5 of 9 items passed, 813 s
            fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: u_station0/_1376_ and u_station0/_1388_ at 70.790 139.221 um, ...
            fail rules/Corner_Spacing/M3: 2 ...
            fail rules/Lef58EolKeepOut/M4: 3 ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 ...
            fail slew/func/SS: 1 pins over; worst mend_buf_715601/A 0.2818 ns (at most 0.25)
    figures: ... setup_slack_ns=0.064768 hold_slack_ns=0.000821 ...

Sign-off's routing check found the same 8 pairs as the router's check.
Clocks passed (clock slew 30.2 ps at TT, port skew 17.6 ps at SS).

The long nets took M6 in the strip (``net15568``: 117.2 um of M6, 1.9 um
of M4), and every other far end of a moved net came under 220 ps. The one
slew miss is the repeater of ``net15568`` itself: ``insert_buffer`` had put
it half way, at x = 189.1 um, over lane 1, and the legalizer moved it to
the nearer channel, which for this net is the loads' (x = 248.2 um, beside
its load at 249.2 um), so the BUFx2 at x = 128.8 um still drove the whole
120 um, with 245 ps at its own output. E5's seven repeaters had all come
to their drivers' side the same way, which the script's comments had taken
for ``insert_buffer`` ignoring its location; a scratch session on E4 showed
that it honours it (``mend_buf_015594`` asked for and put at x = 316.4 um).

The markers come from the passes that route the named nets with every other
net held as special wires (record: kit-update ECO, second round): in E5 one
pass cleared 9, in E7 three passes went 3, 2, 8.

E8: repeaters at their drivers
------------------------------

E8 ran the mend of commit 724e206: each repeater set at its driver before
legalizing, and on the clock layers only the nets with a load over 180 ps
and the repeaters' nets (E7 had also moved the 42 strong-driven nets longer
than 100 um); five checks. A scratch session on E4 with the same procedures
showed every repeater now at its driver's channel (``mend_buf_715601`` at
x = 128.8 um). From its log::

    Mend: 19 nets routed on the clock layers: ...
    Mend: 5_5_mend_check1: 7 markers
    Mend: 5_5_mend_check2: 5 markers
    ...
    Mend: 5_5_mend_check5: 5 markers
    Mend after: setup 52.8 ps, hold 0.8 ps, slew violations 12, capacitance violations 0

Twelve pins over the limit, 260 to 300 ps at SS on the mend's extraction,
all on the strong-driven long nets that E8 had left to the router: with M4
closed in the strips and the nets not moved, they ran on M2 there
(``net15298`` from a BUFx16f: 121.4 um of M2, ``wire9135/A`` 294 ps;
``net15328`` from a BUFx6f: 122.8 um of M2, 300 ps). E7, which had moved
them, read them at 220 ps at most. Closing a layer in the strips must go
with moving every long net that runs there.

The five markers of E8's last four checks were the same, on one net,
``u_station2/merged[27]`` at (343.74, 128.82) um on M5: a stack of vias from
M3 to M6 whose V4 and V5 enclosures on M5 stand 2 nm apart (V4's from
y = 128.773 to 128.819 um, V5's from 128.821), a notch against the net's
own metal (metal spacing and end-of-line rules with the one net as both
sources). Routing that net alone again, with every other net held, gave the
same stack each time. E8 was not finished (no final database, no sign-off
run).

X12 (scratch, on E8's mended database, three threads) tried a stage after
the mend that routes again the nets of every cell within 1 um of a marker
with the nets named: 5 markers, then 8 after routing 34 nets, and the
second pass took 133 nets; as on E4 (record: kit-update ECO, second round),
widening the set spreads the markers to the held neighbours. It is not in
the flow.

X13: a patch over the via stack
-------------------------------

The tech vias of that stack (read from the kit's LEF in a scratch session):
VIA45's M5 enclosure is 24 by 46 nm, upright, and its M4 one 46 by 24 nm;
VIA56's M5 enclosure 24 by 54 nm and its M6 one 46 by 32 nm. The net's own
M5 wire spans the 2 nm between the two M5 enclosures, yet the router's check
reads the gap as spacing and end-of-line violations. In a scratch session on
E8's mended database, one M5 rectangle added to the net's wire over the
2 nm gap alone (46 nm wide) gave two min-width and rect-only markers; one
of the enclosures' 24 nm width over the stack left the 5 markers as they
were; one over the whole stack's box, 46 by 102 nm, left the router's check
on the whole level with no marker.

That is now a scripted stage after the top ECO's mend (flow/patch_notches.tcl,
``make top-eco``): the router's check on the mend's result; for each marker
whose sources are one signal net, a rectangle on the marker's layer over the
marker and the box of every via of that net on that layer that touches it,
added to the net's wire; markers between two nets, or with no via at them,
are left and counted; then the check again. X13 ran it on E8's mended
database (three threads)::

    Patch: check 1: 5 markers
    Patch: u_station2/merged\[27\]: M5 rectangle 343717 128773 343763 128875 (database units) added
    Patch: 1 patches, 0 markers left
    Patch: check 2: 0 markers

E9
--

E9 runs the mend of commit e34c20b: E8's repeaters at their drivers, with
every net longer than 100 um moved to the clock layers again, as in E7
(61 nets); then the patch stage and the finish. Its first start was
stopped 20 minutes in by a mistake in ending X12's processes, which shared
its process group; it was started again. The mend's stamp was written by
the make of commit e34c20b, whose mend recipe did not yet copy its result
to ``5_5_mend.odb``; that copy was made by the same command by hand before
the patch stage ran. The patch stage's first run stopped on a ``return``
outside a procedure after handing on the mend's result (the check had found
no marker); the script was corrected and the stage ran again.

From the mend's log (``5_5_mend``; the full route's counts by iteration
10,631, 1,239, 684, 36, 4, 4 and 0)::

    Mend: 61 nets routed on the clock layers: ...
    Mend: 1 clock leaves split, 16 repeaters added, 17 cells new, moved or resized, 34 nets to route
    Mend: 5_5_mend_check1: 7 markers
    Mend: 5_5_mend_check2: 0 markers
    Mend after: setup 44.9 ps, hold -4.8 ps, slew violations 0, capacitance violations 0
    Mend after: worst register clock pin slew 40.8 ps at u_station1/reset_n$_DFF_P_/CLK

No slew violation and no marker, but hold now misses at FF on three inputs
of lane 2. From a scratch session on the mend's result with its extraction
at FF (``report_checks -path_delay min``)::

    u_lane2/rc_credit (vxe_lane)          358.2  353.4   -4.8 (VIOLATED)
    u_lane2/rst_n (vxe_lane)              361.8  361.4   -0.4 (VIOLATED)
    u_lane2/pt_valid[1] (vxe_lane)        341.9  341.6   -0.4 (VIOLATED)

    277.9  277.9   clock network delay (propagated)            (u_station2/rc_credit[0], launch)
    254.9  254.9   clock network delay (propagated)            (u_lane2/clk_core, capture)
     95.2  358.2   library hold time                           (the lane's view)

The station's register is clocked 23 ps after lane 2's clock pin, and the
path from it (two hold buffers, an inverter, one more hold buffer) leaves
4.8 ps too little against the lane's 95.2 ps hold time. These are
lane-to-station hold paths of the class that the top's tree balances; the
mend routes every net again, the clock nets too, and does not repair hold
after it. E7's mend, with the same nets moved and routed again, left hold
at +0.8 ps, so the margin on this class is a few ps either way. Not fixed
in this round.

S18p, ``signoff run signoff/vxe_top_eco.toml --only
timing,electrical,clocks,routing`` on E9 (eight jobs, commit 1687a0e)::

    FAIL  electrical   19 of 20 items passed, 254 s
            fail pending/*: nothing fails under the pending row vxe_top_eco:electrical: remove the row
    FAIL  slack        31 of 33 items passed, 255 s
            fail hold/func/FF: -0.004763 ns (at least 0), u_station2/rc_credit[0]$_SDFF_PN0_/QN to u_lane2/rc_credit; 3 of 15619 endpoints miss, by 0.00554 ns in all
            fail hold/shift/FF: -0.004763 ns (at least 0), u_station2/rc_credit[0]$_SDFF_PN0_/QN to u_lane2/rc_credit; 3 of 22770 endpoints miss, by 0.00554 ns in all
    PASS  routing      6 of 6 items passed, 513 s
    PASS  clocks       13 of 13 items passed, 575 s
    figures: wire_length_um=3.9185e+05 period_ns=1 setup_slack_ns=0.063499 hold_slack_ns=-0.004763 ...

Slew, capacitance and fanout pass at every corner (worst slew
``wire15339/A`` 223 ps at SS), routing passes with no marker, clock slew
30.1 ps at TT, port skew 20.3 ps at SS and 22.0 ps at FF for ``clk_core``;
setup +63.5 ps. The slew row ``vxe_top_eco:electrical`` left
signoff/pending, as the run asks. Hold misses by 4.8 ps on the three
lane 2 inputs above, in both modes. The whole sign-off of E9 was not run.
The routed picture ``runs/vxe_top_eco_routed.png`` is E9's.
