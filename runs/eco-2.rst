Kit-update ECO, second round: the top's mend (E5)
=================================================

The whole sign-off of the ECO top E4 (S14, record: kit-update ECO) failed on
three things only: 7 pins over the 250 ps slew limit at SS, one clock leaf
over the 60 ps clock slew limit at TT, and 44 routing-rule markers that the
router's own passes had not reported. This round found the cause of each on
E4's database and added a scripted stage after the routed repair, the mend
(flow/mend_routed.tcl, ``make top-eco``), which fixes them on the routed
database. E5 is E4 with the mend.

The slew misses
---------------

Read on E4's final database with sign-off's SS extraction (scratch session,
``report_check_types -max_slew``, ``report_net``): all 7 pins are inputs of
repeaters that the repair's last session added (``wire155xx``), each at the
far end of a two-pin net of about 120 um along the south edge, driven by a
BUFx2 or BUFx3::

    wire15590/A                           250.00  331.01  -81.01 (VIOLATED)
    Net net15549
     Wire capacitance: 30.21
    Driver pins
     wire15555/Y output (BUFx3_ASAP7_75t_R) (256, 7)
    Load pins
     wire15590/A input (BUFx2_ASAP7_75t_L) 0.38-0.52 (377, 6)

The repair sizes a new repeater before its wire exists (EST-0027), so each
session's new repeaters are judged on an estimate, and the next session's
extraction finds some of them short of drive; E4's three sessions read 7, 12,
5 and 7 slew violations in turn.

A larger driver does not serve there. The mend's first version stepped each
driver up to the smallest cell of the same function and Vt that brought its
loads under 220 ps (the limit less a 30 ps margin); with the wire extracted,
a BUFx3 taken to BUFx24 still left 251 ps at the far end: the slew is mostly
the wire's own RC, 120 um of M2 and M3 in the lanes' 2.16 um edge ring
(record: closure, fourth round). The mend was then written to put a BUFx4
of the driver's Vt half way between the driver and the loads over 220 ps.
That did not happen, for two reasons found after E5's first session:
``insert_buffer`` puts the buffer at the driver whatever ``-location`` says
(E5's seven came out at their drivers, for example ``mend_buf_0`` at
256.6 um, asked for at 316.4 um), and the half-way point of a net from one
channel to the next lies over a lane, where no cell may stand: placed there
by hand in a second session, all nine new buffers were legalized 59 to
62 um away, back in a channel. That second session was stopped and is not
used. So on the top's long nets the mend's repeater acts as a stronger
driver in the channel, and the slew miss stands (E5 below). What is left
for it is less resistance on these nets: M7, which the top may use over the
lanes, or wider M2 and M3 wires in the ring.

The clock leaf
--------------

The leaf ``clknet_4_0__leaf_u_station3/point_clk`` is a BUFx8 at x = 348.5 um
with 8 sinks spread from x = 263 to 356 um; at SS its far clock pins read
79.6, 74.2 and 73.2 ps (sign-off read 70.3 ps at TT, and 60.3 ps on the
frozen top before the kit's added capacitance). A stronger driver (R13 on
the frozen top) read 75.4 ps there after its new route. The mend copies the
leaf's buffer onto the same input net at the centroid of the pins over
60 ps at SS and moves to it every sink nearer that point than the old
buffer, so that the far registers keep their number of stages. Only this
leaf had a register clock pin over 55 ps at SS on E4.

The routing markers
-------------------

The router's own rule check, ``drt::check_drc`` with every net a signal net
(the repair's held nets released), run on E4's repaired database in a
scratch session, found them: on the routed grid's 0.57 um cells 355 markers,
most of them one net's wire end cut at a cell's edge, and on cells of
2.16 um (eight rows) 48, among them all 37 net pairs of sign-off's 44 (S14),
in 135 s on six threads. The repair's passes had ended with 0.

The cause shows in what routing the named nets did. The mend's first runs
routed again, with every other net held, the nets that the check named:

=====  ==========================================  =======
check  nets routed again before it                 markers
=====  ==========================================  =======
1      the mend's 16 changed nets                  48
2      the 71 nets that check 1 named              22
2'     1,512 nets: those named, and every net of   167
       a cell within 1 um of a marker (instead of
       the 71)
=====  ==========================================  =======

After the second route the markers had moved: ``u_station0/_1570_`` had met
``_1595_`` (S14) and now met ``_1599_``, a held neighbour; every marker is
between a net routed in that pass and a net held in it. The router judges a
new wire against the held nets, which it takes as special wires, by fewer
rules than against other signal wires, so every net that is routed beside a
held one can break corner spacing or end of line unseen, in proportion to
the nets routed (about 0.1 marker a net in check 2', as in E4's repair, which
routed some 800 nets in its three sessions and left 44). Routing only the
named nets converges slowly, and widening the set makes it worse.

The top's mend therefore routes every signal net again from a global route
of the whole level (``MEND_ROUTE=all``), as the swap stage does (E4's route
ended with 0 markers after 1 h 07 min), and then runs the router's check;
nets that it names would be routed again with the rest held, up to three
checks. The changed-net mode stays in the stage for levels where the
router's check comes out clean.

E5
--

E5: E4's repaired database (``5_4_repair.odb``, the repair stage's result as
before) through the mend of commit 16ac29b (``MEND_ROUTE=all``; the later
commit changed the script's comments only, and the stage's stamp was
carried over to the new hash by hand), then the finish. Twelve threads.

The mend's edits (log ``5_5_mend``)::

    Mend before: setup 53.0 ps, hold 10.0 ps, slew violations 7, capacitance violations 0
    Mend before: worst register clock pin slew 79.6 ps at u_station3/point_data_out[78]$_DFF_P_/CLK
    Mend: clock leaf clknet_4_0__leaf_u_station3\/point_clk split: mend_clkbuf_0 (BUFx8_ASAP7_75t_L) drives 5 of its 8 sinks from 293.808 124.065 um, 5 over 60 ps
    Mend: net15549: BUFx4_ASAP7_75t_R mend_buf_0 half way to 1 loads over 220 ps (first wire15590/A 331.0 ps), at 316.399 6.75 um
    ...
    Mend: 1 clock leaves split, 7 repeaters added, 8 cells new, moved or resized, 16 nets to route

The full route took 48 min 34 s; the router's counts by iteration were
11,156, 1,256, 755, 5, 1, 1 and 0. The router's full rule check then found
9 markers on 2 nets; routed again with every other net held, they left 0::

    Mend: 5_5_mend_check1: 9 markers
    Mend: check after pass 1: 9 markers, 2 nets in them
    Mend: 5_5_mend_check2: 0 markers
    Mend after: setup 41.5 ps, hold 5.4 ps, slew violations 5, capacitance violations 0
    Mend after: worst register clock pin slew 40.3 ps at u_station0/point_valid_out[1]$_SDFF_PN0_/CLK

(the flow's figures at its slow and fast corners on its own extraction).
The clock leaf is mended (the worst register clock pin 40.3 ps at SS, from
79.6). The full route moved other long nets of the south edge over the
limit; at SS on E5's extraction the pins over 250 ps are ``wire15590/A``
315.9 ps, ``wire15579/A`` 314.9, ``wire15533/A`` 284.6, ``wire15588/A``
258.5 and ``wire15584/A`` 250.5, each at the far end of a channel-to-channel
net driven from a channel.

X7, the mend on the frozen top R12 in a scratch folder (three threads, the
changed-net route), split the same clock leaf and added 29 repeaters beside
their drivers; its router check went 3, then 1 marker. It was stopped twice
by the machine's memory (the kernel's out-of-memory kill, 22 GB, beside E5's
sessions) and, its repeaters sharing the cause above, was not run again; it
gives no figure.

X8: lower resistance for the long nets (scratch)
------------------------------------------------

The five nets run on M2 along y = 3.93 um, inside the lanes' outline, in the
edge ring that the lane's abstract leaves open (``mend_net_015588``: M2 from
x = 259.1 to 376.7 um). The top may route M7 over the lanes. Two tries on
E5's routed database, the nine nets over 220 ps with their wires removed
and routed again with every other net held (four threads):

* X8a: a global-routing region adjustment of 1.0 on M2 to M6 over each lane,
  set before ``global_route -start_incremental``. The new guides stayed on
  M1 to M3 (M4 and M5 for three of them): the incremental global route did
  not take the adjustment.
* X8b: a non-default rule of 54 nm wires on M2 and M3 (``create_ndr``,
  ``assign_ndr``). The router left the wires 18 nm wide, and the far-end
  slews at SS came out as before (``wire15590/A`` 315.2 ps); the rule was not
  applied, for a reason not found.

Neither changed the nets' resistance, so X8 gives no figure for the fix.

X9 tried the adjustment in a full global route (global routing only, on
E5's database with every wire removed, four threads): 1.0 on M2, M3 and M4
over each lane (the lanes' pins are on M5 and M6). It routed with overflow
0 (445,817 um), but the nine nets' guides still lay on M1 to M3, five of
them with M4 to M6 at their ends: the nets keep to the strip between the
die's edge and the lanes (the core and the lanes start 2.16 um in), which
the adjustment does not cover. What is left to try: that strip blocked as
well (R13 blocked it on the frozen top, with the ring left open), or guides
on M7 written for these nets.

S15p and S15
------------

S15p, ``signoff run signoff/vxe_top_eco.toml --only
timing,electrical,clocks,routing,placement,frozen`` on E5 (four jobs)::

    PASS  routing      6 of 6 items passed, 712 s
    PASS  clocks       13 of 13 items passed, 813 s
    FAIL  electrical   13 of 19 items passed, 404 s
            fail slew/func/SS: 5 pins over; worst wire15590/A 0.3159 ns (at most 0.25), wire15579/A 0.3149 ns (at most 0.25)
    figures: ... setup_slack_ns=0.066982 hold_slack_ns=0.003604 ...

Clock slew 29.7 ps at TT (``u_station0/point_valid_out[1]``; 70.3 ps in
S14); port skew 17.6 ps at SS and 28.9 ps at FF for ``clk_core``, 1.6 ps
for ``clk_cfg``. tests/eco_targets.sh on E5: 0 banned cells of 31,269
instances, 366 changes beyond the replacements (338 added, 28 resized;
1.20%), both fault cases found; tests/scan_shift.sh passed all 36 chains of
E5's netlist and tests/scan_ports.sh its database; SLVT 17.6% of 31,183
cells (``make measure-top-eco``).

Flat timing of the ECO design, tests/flat_timing.sh on the outputs of S13
(lane E3) and S15 (top E5), with the updated Liberty::

    FLAT func slow max worst 45.3 ps total 0.0 ps failing 0
    FLAT func fast min worst 1.8 ps total 0.0 ps failing 0
    FLAT shift slow max worst 4249.5 ps total 0.0 ps failing 0
    FLAT shift fast min worst 1.8 ps total 0.0 ps failing 0
    flat_timing: PASS

The hand-off views of the ECO design (``make handoff-eco``) were built on
E3 and E5, with their manifest in ``build/handoff/eco``.

S15, the whole ``signoff run signoff/vxe_top_eco.toml`` on E5 with
``--record`` (eight jobs, 1 h 41 min)::

    SIGNOFF FAIL vxe_top_eco (not signed off): 31 passed; failed: electrical; not applicable: antenna, record

Electrical fails on slew alone, as in S15p. Everything else passes,
among it routing (0 markers; 44 in S14), drc (0 judged markers in the 276
windows it ran; S14 had found the routing markers' places there), LVS,
equivalence with the top's synthesis on the updated kit, clocks, IR drop
VDD 1.60% and VSS 1.49% (share 2.25%), power 308.9 mW, bench, gatesim,
mutants and faults. The slew row was added to signoff/pending while S15
ran, which is why its verdict reads FAIL and not OPEN; runs/signoff.csv
holds its figures (setup +67.0 ps, hold +3.6 ps as sign-off's worst).

CI: ``.ci/run`` passed on a clean clone of commit cdf60fb with an empty
build folder and home in 40 min 56 s, beside X9 on the same machine (later
commits of this round change records only).
