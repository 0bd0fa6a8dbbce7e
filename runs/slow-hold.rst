Flat hold at SS, the lane views' gap at each corner, and the SLVT check
=======================================================================

Two of the specification's targets were checked by nothing that could fail.
Flat timing (tests/flat_timing.sh) read setup at SS and hold at FF only, so
hold at SS, which the requirements ask for, was never timed across the
lanes. The SLVT share was printed by flow/report_place.tcl and by no check.
Both checks were rewritten at commit b0bb62b; the lane views' hold gap was
then measured at both corners, and the top's fix-up stage takes the slow
corner's gap since commit 90e2078.

The checks
----------

tests/flat_timing.sh now reports setup and hold at the slow and at the fast
corner in both modes (four lines a mode) and fails on any negative slack, on
a corner whose session gives fewer than two lines, and on an unparsed
figure. Its fault case (``--break``, ``make flat-timing-fault``) adds a clock
uncertainty of the longest period for setup and hold in the functional mode,
and passes only if all four checks fail. Neither has run on a final
database: no top of the current flow exists on this machine (below). The
uncertainty's unit was tried in a scratch session on the lane's synthesized
netlist alone, where the fault case moved both worst slacks by 1,000 ps;
that was a test of the script's statements, not of the design.

tests/slvt_share.sh counts a level's cells by Vt on its database (every
instance but blocks, tap, end, filler and tie cells, as the flow's report
counts) and fails above 25%, or on a counted cell whose master names no Vt.
Its fault case changes LVT and RVT cells to their SLVT masters in memory,
one more than the limit allows, and must fail. On the clean-checkout run's
lane (RL3, commit 1f48a4b's flow, which b0bb62b leaves as it is)::

    2_floorplan     slvt_share: vxe_lane: 38178 cells, SLVT 9865 (25.8%), LVT 7522, RVT 20791; limit 25%
                    slvt_share: FAIL
    3_3_place_gp    slvt_share: vxe_lane: 37561 cells, SLVT 7764 (20.7%), LVT 9379, RVT 20418; limit 25%
                    slvt_share: PASS
    fault case      slvt_share: fault case: 1627 cells changed to their SLVT master
                    slvt_share: vxe_lane: 37561 cells, SLVT 9391 (25.0%), LVT 8977, RVT 19193; limit 25%
                    slvt_share: SLVT allowed: 9390 cells
                    slvt_share: FAIL

The synthesized netlist is over the limit; the floorplan stage's buffer
removal and timing repair bring it under by global placement. RL3's final
database read 18.2% (7,818 of 42,943 cells, PASS), and the run's routed
top before its repair (X17, below) 15.3% (5,151 of 33,589, PASS; its fault
case, 8,398 against 8,397 allowed, failed as it must). The check
runs in CI on the lane's global placement and in ``make signoff`` on the
final databases of both levels, frozen and ECO.

The lane views' hold gap at each corner
---------------------------------------

``write_timing_model`` writes the lane's hold arcs without the constraints'
5% derates (record: release run), so the top reads hold at the lanes'
inputs through an optimistic view. The gap had been measured at FF only
(9 to 11 ps on E3), and the top's fix-up stage read hold at the lanes' clock
pins with 18 ps of uncertainty, the constraints' 8 ps and 10 ps for that gap,
at both corners. At SS the lane's clock path to its port registers is
longer, so the gap is larger, and a top-to-lane path that the fix-up leaves
at its margin at SS could miss hold flat.

flow/view_gap.tcl (``make lane-view-gap``) measures the gap in the lane
alone, one corner a session as the views are written, with the views'
constraints (no driving cell). For each input bit it takes the worst hold
path and its requirement at the pin, the input's own arrival less the
path's slack (the constraints launch inputs from a register's clock
arrival inside the lane, which the view leaves out), once with the derates
and once after ``unset_timing_derate``; the difference is what the view
misses. Widest bit of each input, RL3:

=================  ==================  ==================
input              gap at SS           gap at FF
=================  ==================  ==================
``cf_addr``        17.2 ps             9.7 ps
``cf_valid``       16.1 ps             9.2 ps
``cf_wdata``       17.4 ps             10.1 ps
``cf_write``       16.2 ps             9.2 ps
``pt_data``        20.2 ps             11.2 ps
``pt_frame_end``   19.6 ps             10.9 ps
``pt_tile_end``    16.7 ps             9.4 ps
``pt_valid``       18.9 ps             10.5 ps
``rc_credit``      15.6 ps             8.9 ps
``rst_n``          15.9 ps             9.1 ps
``scan_en``        18.4 ps             11.0 ps
``scan_in``        17.5 ps             10.1 ps
=================  ==================  ==================

(RL3's ``6_final.odb`` with its extraction, the installed kit's Liberty of
each corner, commit 90e2078.) The requirements without the derates are
the view's arcs plus the constraints' 8 ps of hold uncertainty, which the
view leaves to the top: ``rc_credit`` 142.1 ps at SS against the slow
view's 134.1 ps, 101.0 ps at FF against the fast view's 93.0 ps, and the
same 8.0 ps on ``rst_n``, ``pt_data[55]`` and ``pt_valid[1]``. On RL3's
clock-tree database with placement wires the gaps were within 0.6 ps of
these (20.4 ps and 11.4 ps at worst).

The ECO lane of the same run had not been routed at this record. Read on its
swapped database (``5_eco_swapped.odb``) with placement wires, the updated
kit's Liberty and its layer RC (flow/view_gap.tcl as of commit 58d691b,
which takes the layer RC from ``SET_RC_TCL``), its worst gaps are 20.7 ps at
SS (``pt_data``) and 11.4 ps at FF. These are estimates, and the 29 ps
cover them by 0.3 ps; the ECO lane's final database has not been measured.

The slow corner's gap is about twice the fast one's, as the clock path is.
OpenSTA's clock uncertainty holds for every corner, so the fix-up stage now
reads hold at the lanes' clock pins with 29 ps of uncertainty, 8 ps and the
slow corner's worst gap rounded up, at both corners; the fast corner gets
the slow corner's margin (about 9 ps more than it needs). Both the frozen
and the ECO top take it (``FIXUP_BLOCK_HOLD_UNCERTAINTY``). No top has been
built with it yet.

Trial on the run's routed top (X17)
-----------------------------------

The run's top on the current flow (commit 1f48a4b's, with RL3's views)
routed in 43 min to 0 markers. Its routed database before the routed
repair (``5_route_base.odb``) was extracted in a scratch session with the
flow's extraction rules, one SPEF for both corners (sign-off extracts the
slow corner at maximum and the fast one at minimum RC, so these figures are
estimates), and timed flat by tests/flat_timing.sh with RL3's sign-off
netlist and SPEF of each corner for the lanes (15 min 30 s for the eight
sessions)::

    FLAT func slow max worst 53.8 ps total 0.0 ps failing 0
    FLAT func slow min worst 15.2 ps total 0.0 ps failing 0
    FLAT func fast max worst 226.4 ps total 0.0 ps failing 0
    FLAT func fast min worst -3.5 ps total -4.7 ps failing 2
    FLAT shift slow max worst 4195.1 ps total 0.0 ps failing 0
    FLAT shift slow min worst 15.3 ps total 0.0 ps failing 0
    FLAT shift fast max worst 4691.3 ps total 0.0 ps failing 0
    FLAT shift fast min worst -3.5 ps total -4.7 ps failing 2
    flat_timing: FAIL: 2 of 8 checks with negative slack

The two misses are at FF, ``u_station1/pt_valid[0]`` to lane 1's
``u_fifo/port_valid[0]`` (-3.5 ps) and ``cf_valid[0]`` to its
``u_cfg/request_valid`` (-1.2 ps), the class that the routed repair and
the fix-up stage mend; the check fails on them as it must, on a database
that has not been through those stages. The fault case on the same inputs::

    FLAT func slow max worst -1916.2 ps total -152939770.5 ps failing 100263
    FLAT func slow min worst -1976.7 ps total -223827941.2 ps failing 100263
    FLAT func fast max worst -1743.6 ps total -136208283.9 ps failing 100263
    FLAT func fast min worst -1995.5 ps total -229140976.4 ps failing 100263
    flat_timing: PASS, the fault case failed at setup and hold at both corners

A scratch query of the worst hold paths through the lanes' data inputs
(``pt_*``, ``rc_credit``, ``rst_n``, ``cf_*``, ``scan_en``) on the same
database gave at SS 69.2 ps at the least (``u_station1/rc_credit[0]`` to
lane 1), and at FF -3.5, -1.2, +0.1, +1.2 and +6.5 ps on the five worst. So
on this layout the fast corner binds at the lanes' inputs, and flat hold at
SS lies some 70 ps above zero there, well beyond the slow view's 20 ps gap.
The fix-up's 29 ps therefore buy nothing at SS on this layout and cost the
fast corner's few near-critical input paths about 10 ps more hold margin
than they need. They stay, since the fast gap alone (11.2 ps on
``pt_data``) already exceeds the 10 ps that the 18 ps had allowed, and
since the mend routes the clock nets again after this point (E9 moved a
station register 23 ps against its lane's clock pin).

The run's frozen top through its final stages (R16)
----------------------------------------------------

The clean-checkout run's top (stamps through its routed repair on commit
1f48a4b's flow, the mend and everything after it on commit edd5006's) is
R16. Its mend was ended once by the machine's memory limit, when the
router's full check (21 GB) ran beside the ECO lane's detailed route
(15 GB); run alone it took about an hour. The fix-up read hold with 29 ps
at the eight lanes' clock pins, went from -30.0 ps to +3.2 ps in its own
reading with 125 hold buffers, stepped up six drivers for slew and routed
the changed nets in four passes (markers 27, 8, 2 and 1). The patch stage
found the last marker between two nets, which it does not patch.

S25 is the whole sign-off run of R16 (``signoff run signoff/vxe_top.toml``
in the run's clone, commit edd5006, without ``--record``)::

    FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 3 pins over; worst wire9334/A 0.402 ns (at most 0.25), wire18966/A 0.3859 ns (at most 0.25)
    PASS  slack        33 of 33 items passed
    FAIL  routing      5 of 6 items passed
          fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: request_wdata[28] and request_word[6] at 245.799 122.280 um
    FAIL  drc          3 of 4 items passed
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (245.80, 122.28) in vxe_top; stock blocks have none

Every other group passed, except that the rebuilt bump file was missing
at the run (``make bumps`` had not run); that item passed in a run of its
own once the file was made. Sign-off's own worst slacks are setup +3.7 ps
at SS and hold +3.9 ps at FF (+12.8 ps at SS). Flat timing with RL3's sign-off
for the lanes (tests/flat_timing.sh on S25's netlist and extraction)::

    FLAT func slow max worst 6.8 ps total 0.0 ps failing 0
    FLAT func slow min worst 12.8 ps total 0.0 ps failing 0
    FLAT func fast max worst 201.2 ps total 0.0 ps failing 0
    FLAT func fast min worst 3.9 ps total 0.0 ps failing 0
    FLAT shift slow max worst 4149.3 ps total 0.0 ps failing 0
    FLAT shift slow min worst 12.8 ps total 0.0 ps failing 0
    FLAT shift fast max worst 4660.9 ps total 0.0 ps failing 0
    FLAT shift fast min worst 3.9 ps total 0.0 ps failing 0
    flat_timing: PASS, 8 checks

Its fault case failed all four functional checks (PASS). So flat hold at
SS is met on R16 by 12.8 ps, at ``u_station0``'s skid register inside the
top; the worst lane paths at SS read +15.3 ps, inside each lane. The SLVT
share of R16's final database is 15.0% (5,200 of 34,566 cells, PASS), and
its fault case (8,642 against 8,641 allowed) failed as it must. The scan
shift and scan port checks pass on RL3 and R16 with their fault cases
(``make scan-shift scan-shift-fault scan-ports scan-ports-fault``).

R16 is not signed off, for three causes:

* Slew. The three pins are the far ends of three repeated scan-input nets
  (``scan_in[17]`` to lane 4, and two like it) that run from the channel
  east of lane 1 to the one west of it. Each crosses under lane 1 on M2 at
  y = 3.9 to 4.2 um, 113 um long, inside the lane's 2.16 um edge ring,
  which its abstract leaves open on M2 and M3. The mend had typed them as
  clock nets for its global route, with M4 closed in the die-edge strips,
  and two nets of the same kind took M6 there, but these three came out
  of the detailed route on M2 with parts on M5 (313, 336 and 284 ps at
  SS). The fix-up then stepped their drivers up to BUFx24 and routed them
  again with the rest held: the incremental global route gave them M1 to
  M3 guides whatever their type and the strips' adjustments (X18, scratch,
  the same route again), so they lost their M5 runs and read 402, 386 and
  258 ps. No driver helps on 113 um of M2 and 90 um of M3.
* Routing. The fix-up's fourth pass left one corner-spacing marker on M3
  between ``request_wdata[28]`` and ``request_word[6]``.
* Setup margin. Setup is met, but sign-off reads +3.7 ps at SS where the
  flow read +47.2 ps, and flat timing +6.8 ps, on the paths from the
  record stream's ``rec_tready`` and the point stream's ``pts_tvalid``
  into the enables of the skid buffers' clock gates. The gates are
  clocked 150 to 228 ps earlier than the port registers whose mean
  arrival the inputs' delays follow, and ``pts_tvalid`` carries four hold
  buffers, one of them the fix-up's. The 40 ps that the specification keeps at closure
  for the ECO are not there.

X19 (scratch) routed the three nets and a fourth of the same kind again
from a global route of the whole level, typed as clock nets, with M2 to
M4 closed in the strips. Their guides then lay on M4 and M5 (13 and 4 of
mend_net_1819186's 32), but the detailed route with every other net held
had 759 and then 375 violations after its first two iterations, and
stopped in the third on DRT-1231 (no access point on an untouched pin,
``u_station0/cf_addr[7]``'s SE). So no slew figure came of it, and the
approach is not settled.

The three nets exist because every scan port stood on the south edge at
the central channel, so the chains of lanes 0 and 4, and of lanes 3 and 7,
had to cross lane 1 or lane 2. X20 (scratch) ran the top's flow from its
floorplan to global route with those lanes' scan ports moved to the
spine's ends, the outer lanes' on the west edge with the points and on
the east edge with the records. Read on each global route with its
estimated wires:

=======================================  ============  ============
global route                             R16           X20
=======================================  ============  ============
slew pins over 250 ps                    13            2
of them on repair repeaters (``wire*``)  11            0
worst setup, worst hold                  +52.8, +1.6   +51.9, +1.4
the flow's timing repair at that stage   813 s         193 s
=======================================  ============  ============

(The two pins left in X20 are of the classes that R16's routed repair and
mend closed: a ``u_cfg_core`` input and a ``u_station1`` output.) The
pins move, and the fix-up's routing passes go from four to six for the
marker, in commit 6094d35. The clean-checkout run's top on commit
0c8ea6e (R17, with the port budgets below as well) read no slew pin over
250 ps on its own global route's estimated wires, against R16's 13; it
was in its detailed route at this record and has not been finished.

The setup margin's cause is the flow's reading. The constraints set each
port budget against the port registers' mean clock arrival when they are
read, and the routed stages read them before their extraction. In the
fix-up's session that put the inputs' reference on
``u_station2/gen_slot[1].held[104]`` (602.4 ps at SS with the extracted
wires), where sign-off, reading after its extraction, took
``u_collector/u_skid/out_data[280]`` at about 642.8 ps. Read again after
the extraction in a scratch session on R16, the worst setup fell from
+47.2 ps to +4.2 ps, next to sign-off's +3.7 ps, and hold at the lanes'
clock pins kept the fix-up's 29 ps. The routed repair, the mend and the
fix-up therefore read the constraints again once their extraction is in
(commit 7742d52), so that their repairs see these paths. No stage has
run with it at this record.

The frozen top on the moved scan ports (R17)
--------------------------------------------

R17 is the clean-checkout run's top on commit 0c8ea6e's flow (the outer
lanes' scan ports at the spine's ends, the port budgets read again after
each extraction, six fix-up passes), from its floorplan on, with RL3's
views. Its routed repair ran beside the ECO lane's route (1 h 43 min):
setup +52.0 ps and hold +0.7 ps before it with 69 slew pins, two rounds
of 753 and 645 cells, and +49.9 ps and -2.3 ps after it with none. The
mend (53 min) split one clock leaf, added 22 repeaters, routed every net
again and came out of its check with 0 markers in three passes, at
+53.6 ps and -5.2 ps. The machine's memory limit ended the ECO lane's
route at the mend's check, as its OOM score had been raised for. The
fix-up (25 min, 29 ps at the lanes' clock pins) read hold at -13.1 ps,
stepped up one driver for slew (``u_cfg_core/_344_``), inserted 133 hold
buffers and routed the changed nets in four passes (36, 11, 1 and 0
markers), leaving +53.5 ps and +5.1 ps. The patch stage found nothing.

S26 is R17's whole sign-off run (``make signoff-top
SIGNOFF_ARGS=--record`` in the run's clone, commit e2b8367)::

    FAIL  slack        32 of 33 items passed
          fail hold/shift/FF: -0.000929 ns (at least 0), scan_in[35] to u_cfg_slave/request_wdata[20]$_DFFE_PP_/SI; 1 of 22770 endpoints miss
    FAIL  levels       0 of 1 items passed
          fail vxe_lane: no run of its own has judged this GDS

Every other group passed, slew and the router's markers among them: the
pins' move took away the three slew pins and the marker of S25. The
levels item failed because the lane's own sign-off run was started
beside it on the same folder, so that the lane's report was not there
when the top's run began; the lane's run then passed (below), and the
item passed in S27.

The hold miss is a mode the flow did not read. The routed stages time
the flow's own mode, in which chain 35's scan input is timed against
``clk_cfg``'s mean clock arrival. The shift mode times it against
``clk_scan``'s mean arrival over both trees: 320.8 ps at FF, while the
chain's first flop in ``u_cfg_slave`` is clocked at 384.8 ps. The
configuration port's inputs have the same cause, and the constraints
had given them 10 ps more hold in the flow's mode since closure run S8;
chain 35's input had no such allowance. So the fix-up now runs a second
time in the shift mode (commit 839df79, ``make top-shift`` and its twin
in the ECO top), in a flow variant of its own, reading the constraints
with ``SIGNOFF_MODE=shift`` as sign-off does. On R17 it read hold
-0.1 ps, inserted 13 hold buffers (``scan_in[35]``'s path and twelve
``cfg_*`` inputs at 2.4 to 4.7 ps), routed them with every other net
held in three passes (10, 4 and 0 markers) and left +4.3 ps in the shift
mode. The patch stage found nothing, and the finish and the final views
followed (8 min for the stage, 17 min to the final views).

S27 is the whole sign-off run of R17 with the shift stage (``make
signoff-top SIGNOFF_ARGS=--record`` in the run's clone, commit 839df79),
after the lane's own run on RL3's final database (``make signoff-lane
SIGNOFF_ARGS=--record``, SIGNOFF PASS, the lane's figures as RL3's
before)::

    SIGNOFF PASS vxe_top: 31 passed; not applicable: frozen, antenna, record

Its figures: setup +53.5 ps at SS (``u_distributor/need[0]`` into the
output gate's enable), so the 40 ps kept at closure are there; hold
+5.1 ps at FF and +15.5 ps at SS in the functional mode, +3.5 ps at FF in
the shift mode (``cfg_araddr[12]``); worst slew 216 ps at SS; clock slew
50.0 ps; port-register skew 27.1 ps at SS; IR drop 1.59% on VDD and
1.48% on VSS; 0 router markers and no DRC marker in the sampled windows;
LVS, mutants, coverage, gate simulation and the fault item pass; 307.6 mW.

Flat timing on R17 (tests/flat_timing.sh on S27's and the lane's sign-off
netlists and extraction, commit 839df79) fails::

    FLAT func slow max worst 53.5 ps total 0.0 ps failing 0
    FLAT func slow min worst 8.1 ps total 0.0 ps failing 0
    FLAT func fast max worst 232.2 ps total 0.0 ps failing 0
    FLAT func fast min worst -1.3 ps total -6.5 ps failing 13
    FLAT shift slow max worst 4219.9 ps total 0.0 ps failing 0
    FLAT shift slow min worst 8.1 ps total 0.0 ps failing 0
    FLAT shift fast max worst 4727.3 ps total 0.0 ps failing 0
    FLAT shift fast min worst -1.3 ps total -6.5 ps failing 13
    flat_timing: FAIL: 2 of 8 checks with negative slack

Its fault case failed at setup and hold at both corners, as it must.
Flat hold at SS is met by 8.1 ps; flat hold at FF misses by up to 1.3 ps
on 13 paths, all from lane 5's record outputs (``u_segmax/rc_data``,
``rc_user``) into ``u_station1``'s slot-1 holding registers, in both
modes. The top's own timing of the worst of them, read in a scratch
session with sign-off's libraries, extraction and constraints at FF,
gives +5.1 ps (the fix-up's 5 ps): the lane's fast view puts
``rc_data[126]`` 192.6 ps after the lane's clock pin, where the lane's
own path with the constraints' derates reaches it after 186.0 ps (130.4 ps
of clock tree, 55.6 ps from the register to the port). The views leave
the derates out of their clock-to-output arcs as they do out of their
hold arcs at the inputs, so at the lanes' outputs the top reads hold
about 6.6 ps better than flat timing on this path, and the fix-up's 29 ps
at the lanes' clock pins do not reach paths that start inside a lane.
R17 is therefore not signed off. Since commit b6aab1c the fix-up gives
the clock pins of the registers at the end of every timed path through a
lane's output 15 ps of hold uncertainty (the constraints' 8 ps and the
6.6 ps gap, rounded up). Read on S27's extraction in a scratch session,
2,444 clock pins are so fed, and with 15 ps 398 endpoints read under 5 ps
at FF and none at SS. R18 is the fix-up of that commit run again on
R17's mend in the run's clone. It found the same 2,444 pins, inserted 526
hold buffers (133 before) and routed the 1,057 nets of the changed cells
with every other net held: the router's full check then found 139
markers, and the machine's memory limit ended the stage, its own session
holding 31 GB after the held route (33 GB at its peak) beside the
check's session. No other run was on the machine at that moment. So the
fix-up, as written, cannot route that many changes on this machine: its
held route runs in the stage's own session, whose memory stays taken,
while the later passes already run in sessions of their own. Since
commit ed4f7d9 the first held route runs in a session of its own too. R19
is the same fix-up of that commit on R17's mend: the stage's own session
then held 2.5 GB, the route's about 9 GB and the check's 23 GB. The
route left 57 violations after its ten iterations, and the full check
found 139, 28, 12, 8, 9 and 7 markers after its six passes. The last 7,
on 6 nets, are six corner spacings and one metal spacing on M2 and M3
between two nets (such as ``record[561]`` and ``lane_rc_data[911]``),
which the patch stage does not patch. The stage's own timing of its
result: setup +53.1 ps, hold +4.4 ps with both allowances, no pin over
230 ps. So R19 will not pass the router's check or DRC as it stands.
Its shift stage was cut by the end of that session. The cause of the
repeated markers lies in the stage, not in the router: since the first
held route runs in a session of its own, the stage's own session holds no
wire of the nets that route made, and the passes took the marked nets
through vxe_marker_nets, which leaves out every net without a wire in the
session that reads the report. Of the 12 nets that the sixth check names,
the passes routed only the old neighbours (6), beside the new nets held
as they were, so the same markers came back at the same places (the
sixth check's markers but one stand in the fourth, with the same
boxes). In a scratch session
on R19's sixth pass (X21), one more pass with all 12 nets, named from a
session that holds every wire, left 3 markers, all new ones against
other neighbours. Since commit fd84597 the fix-up takes the marked nets
by name (special nets left out), and the routing session destroys their
wires.

SLVT share of R17's final database (tests/slvt_share.sh top, commit
839df79): 15.6% (5,173 of 33,218 cells, PASS); its fault case (8,305
against 8,304 allowed) failed as it must. The lane's final database
(RL3's) reads 18.2% as before. Scan shift (36 chains at the top, 4 in the
lane) and scan port reach pass on R17 and RL3, with their fault cases
(``make scan-shift scan-shift-fault scan-ports scan-ports-fault``).

The pictures runs/vxe_lane_routed.png and runs/vxe_top_routed.png are
RL3's and R17's final databases (``make pictures``).

The repaired frozen top (R20)
-----------------------------

R20 is the fix-up of commit fd84597 run again on R17's mend in the run's
clone (``make top-final``, R17's stamps standing through the mend), then
the shift stage, the patch stage and the final views. The fix-up found
the same 2,444 clock pins fed by the lanes' outputs, read hold -13.1 ps
with both allowances before its repair, stepped up one driver for slew
and inserted 526 hold buffers. Its held route of the 1,057 changed nets
left 139 markers in the router's full check, as in R19; its passes then
routed every net that the markers name, the new ones too (230, 59, 19,
14 and 11 nets), and the check found 36, 17, 8, 10 and 1 markers. The
one left is a corner spacing on M2 between two of ``u_station2``'s nets
(``_1423_`` and ``_1432_``), at the box where R19's sixth check had it
too. The stage's own timing of its result: setup +53.2 ps, hold +4.4 ps
with both allowances, no pin over 230 ps. The shift stage read hold
-0.8 ps in the shift mode with the same allowances, inserted 28 hold
buffers and left +4.9 ps; its passes routed that marker's nets with the
rest (11, 5 and 0 markers). The patch stage's check found no marker.

S28 is the whole sign-off run of R20 (``make signoff-top
SIGNOFF_ARGS=--record`` in the run's clone, commit fd84597), with the
lane's report on RL3 from its own run before::

    SIGNOFF PASS vxe_top: 31 passed; not applicable: frozen, antenna, record

Its figures: setup +53.2 ps at SS (``u_distributor/need[0]`` into the
output gate's enable), so the 40 ps kept at closure are there; hold
+5.1 ps at FF and +15.3 ps at SS in the functional mode, +4.5 ps at FF in
the shift mode (``cfg_araddr[8]``); worst slew 216.5 ps at SS; clock slew
50.0 ps; port-register skew 27.0 ps at SS; IR drop 1.59% on VDD and
1.48% on VSS; 0 router markers and no DRC marker in the sampled windows;
LVS, mutants, coverage, gate simulation and the fault item pass; 307.6 mW.

Flat timing on R20 (tests/flat_timing.sh on S28's and the lane's sign-off
netlists and extraction, commit fd84597) passes::

    FLAT func slow max worst 53.2 ps total 0.0 ps failing 0
    FLAT func slow min worst 15.3 ps total 0.0 ps failing 0
    FLAT func fast max worst 232.1 ps total 0.0 ps failing 0
    FLAT func fast min worst 4.3 ps total 0.0 ps failing 0
    FLAT shift slow max worst 4219.5 ps total 0.0 ps failing 0
    FLAT shift slow min worst 15.3 ps total 0.0 ps failing 0
    FLAT shift fast max worst 4726.8 ps total 0.0 ps failing 0
    FLAT shift fast min worst 4.3 ps total 0.0 ps failing 0
    flat_timing: PASS, 8 checks

Its fault case failed at setup and hold at both corners, as it must. Flat
hold at FF is +4.3 ps, where the top's own timing reads +5.1 ps: the
views' gap at the lanes' outputs is now inside the 15 ps that the fix-up
allows there.

SLVT share of R20's final database (tests/slvt_share.sh top, commit
fd84597): 15.4% (5,173 of 33,626 cells, PASS, 8,406 allowed). The lane's
final database (RL3's) reads 18.2% as before (7,818 of 42,943).
Its fault case (8,407 against 8,406 allowed) failed as it must. Scan
shift flushes all 36 chains of R20 (tests/scan_shift.sh top), and scan
port reach passes on R20 and RL3, its fault case on R20 finding the
faults on ``scan_in[32]`` and ``scan_out[33]`` (``make scan-ports
scan-ports-fault``).

The picture runs/vxe_top_routed.png is R20's final database (flow/picture.tcl,
as ``make pictures`` runs it).

Not run
-------

The ECO design has not been built on this run. Its lane's detailed route
ran beside the frozen top's stages three times. The first time the
machine's memory limit ended the top's mend instead. The second time the
route's OOM score was raised so that the limit would end it first, which
it did 2 h 15 min in, with 5 markers left in its stubborn-tile
iterations. The third start had 5 markers in the
same iterations after 2 h 45 min when the port budgets' change made the
frozen lane's stamps new, and it was stopped. A fourth start ran beside R17's
routed repair and was ended by the memory limit at R17's mend, 2 h 25 min
in, again with 5 markers in its stubborn-tile iterations (its OOM score
raised so that the limit would end it and not the top's stage). A fifth
start was ended the same way in its fourth iteration (1,801 violations
after the third), when the rerun fix-up's held route reached 33 GB. A sixth
start ran beside R20's stages and sign-off (OOM score raised again; the
machine's memory held): 15,498 violations after its first route, then
2,475, 1,801, 107, 13, 5 and 5, and 1 after its first stubborn-tile
iteration (the 7th, 34 min), which it held through the 11th, each
stubborn-tile iteration taking about half an hour. It was stopped 3 h in.
Since commit 1d3e5db the lane's route stops after eight iterations, and a
stage of its own (flow/eco/route_marked.tcl) routes the nets that the
router's full check marks again, with every other net held, and stops
with an error if a marker is left; in a scratch copy of R20's sixth
fix-up pass (X24) it cleared that pass's one marker in two routes, and
with two checks allowed it stopped with its error. The seventh start, on
that commit (E14), routed in 1 h 53 min: +11.0 ps and +8.2 ps at global
route after its repair (-4.8 ps before), then 15,498, 2,475, 1,801, 107,
13, 5, 5 and 1 violations in its eight iterations (1 h 47 min of detailed
route). The router's full check of that result found 14 markers where the
router had counted 1: eight end-of-line keep-outs and one end-of-line
spacing, most on M5 at one spot (41.3, 74.9 um), two metal spacings, two
minimum widths and a corner spacing, on 9 nets among ``u_linear``'s
word-clock nets, ``u_fifo`` and the mean FIFO's divider. The marked-net stage's
routes, every other net held, left 10, 13 and 18 markers after its first
three, against the held neighbours around them, as at the top on E4, so
the stage does not converge in the lane's crowded spot. After its five routes (10, 13,
18, 25 and 21 markers) it stopped with its error, and ``make lane-eco``
stops there on the current flow. A route of the first check's nets with
no net held, so that the router may move their neighbours under its own
rules (X25, a scratch copy of E14's route), was running at this record. The ECO top's swap and route
(E13, on R20 with RL3's views) are done, with 0 violations in its
detailed route; its routed repair needs the ECO lane's views. So flat
timing and the SLVT check have not run on an ECO database. R15 and E11, the databases whose
flat figures the README gave before, are gone, so their flat hold at SS
was never read.
