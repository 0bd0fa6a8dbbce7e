Runs
====

Each row is one flow run. WNS and TNS are setup at the slow corner, hold is
the worst hold slack at the fast corner, both in ps and with ideal clocks
before the clock tree. Overflow is the global-route estimate after placement.
Area is the standard-cell area in um2 (macros aside). Cells leave out taps and
tie cells.

=====  =====  ========================================  ==========  =======  =====  ======  ========  ======  ======
run    level  what changed                              stage       WNS      TNS    hold    overflow  cells   area
=====  =====  ========================================  ==========  =======  =====  ======  ========  ======  ======
T1     lane   first full-size lane, two columns         placed      +113.1   0      -7.5    0         42,480  6,053
T2     top    first top, on T1's views                  placed [1]  +227.6   0      +1.6    0         22,079  3,841
T3     lane   one column                                placed      +119.9   0      -6.9    0         37,524  5,388
T4     lane   three columns                             placed      +94.4    0      -5.4    0         47,114  6,655
T5     lane   one column, synthesis with ABC            placed      +111.8   0      -9.0    0         37,100  5,347
T6     lane   two columns, synthesis with ABC           placed      +143.8   0      -7.0    0         42,456  6,010
T7     lane   one column, scan chains stitched          placed      +110.2   0      -5.3    0         37,649  5,398
T8     top    on T7's views, chains stitched            placed      +132.8   0      -18.9   0         23,956  4,183
=====  =====  ========================================  ==========  =======  =====  ======  ========  ======  ======

[1] The flow's gate after placement failed on 32 unconstrained ``scan_out``
ports (record: first placement of the top).

T1 and T2 ran on the flow of commit e5a1317 with the RTL of b56ca1d; T3 to T6
on copies of that checkout with only the column count or the synthesis setting
changed (record: sizing); T7 and T8 on the flow and RTL of the commit that
added scan stitching (see the README for the commit).

Routed runs
-----------

Setup is the worst slack at the slow corner and hold at the fast corner, in ps,
from sign-off where a sign-off run was made (S1, S2) and otherwise from the
flow's own report at that stage. Violations are the detailed router's count at
the end. Hold buffers count those of the tree step and of global routing.

=====  =====  ==============================================  ========  ======  =====  ============  ==========
run    level  what changed                                    stage     setup   hold   hold buffers  violations
=====  =====  ==============================================  ========  ======  =====  ============  ==========
TT1    top    placed-lane views (ideal lane clock)            tree      -6,688                       stopped
TT2    top    R1's tree views, clk_cfg not balanced           tree      ..      -259   6,299 (cap)   stopped
TT3    top    TT2 with clk_cfg balanced, buffer cap 50%       detailed  -69.4          11,287        883, stopped
R1     lane   tree with SRAMs on the register tree, BUFx24    detailed  +32.6   ..     2,943         52, stopped
R2     lane   clock buffers BUFx4 to BUFx12                   detailed  +13.6   ..     2,659         64, stopped
R4a    top    on R2's early views                             routed    +11.9          1,786         0
R3     lane   clock gates moved to their registers            routed    +76.2   +3.0   2,575         2
R4     top    on R3's early views                             routed    -125    -12.2  9,818         0
R5     lane   R3's flow again, from a clean checkout          routed    +70.1   +2.7   2,575         2
R6     top    R4's flow again, on R5's early views            routed    -146.6  -13.3  8,374         0
R7     lane   closure set-up: RTL names, SRAM gap, margin 15  routed    +140.9  +8.3   3,814         0
R8     top    on R7's final views                             routed    met     -9.5   8,431         0
X1     top    R8 repaired, cells locked, incremental route    repair    ..      ..     +228          crashed
X2     top    R8 repaired, every wire routed again            repair    +36.9   -53.5  +228          0
X3     top    R8 repaired, untouched wires kept               repair    ..      ..     +228          crashed
X4     top    on R7's views: chains by gate, lane clock       global    +41.1   +9.7   3,580 tree    (overflow 0)
              delay, new grid, long-wire repeaters            route
R9     lane   clock gates in their own slots                  routed    +147.5  +3.2   3,805         0
R10    top    X4's flow on R9's final views                   routed    -83.2   -5.4   5,151 holdN   0
R11    lane   R9's flow rebuilt on a new machine              routed    +151.2  +3.2   3,805         0 [2]
R12    top    scan outputs false in func, port-skew stages,   routed    +63.9   +2.3   2,617         0
              repair margins 30% and 10 ps, twelve threads    [5]
R13    top    R12's repaired top: long nets' drivers stepped  routed    +33.1   -2.9   2,617         5 [6]
              up, die-edge strips blocked, routed again
E1     lane   kit-update ECO on R11: swap, then repair        repair    ..      ..     ..            stopped [4]
E2     lane   E1 with the swapped level routed again          routed    +29.6   -1.7   ..            0 [3]
X5     lane   E2 repaired: wires kept, incremental route;     repair    ..      ..     +1            [7]
              then untouched nets held as special nets
E3     lane   E2 repaired, only the changed nets routed       routed    +141.9  +1.85  +1            0
X6     top    R12 repaired again, only the changed nets       repair    +37.1   +2.3   ..            9, stopped
              routed (scratch)                                [8]
E4     top    kit-update ECO on R12, on E3's views            routed    +53.0   +10.0  45 + 89 + ..  0 [8]
E5     top    E4 mended: clock leaf split, 7 repeaters,       routed    +41.5   +5.4   ..            0 [9]
              every net routed again, full rule check
X7     top    the mend on R12 (scratch, changed nets only)    mend      ..      ..     ..            1, stopped
X8     top    E5's 9 long nets routed again: region           repair    ..      ..     ..            0
              adjustment, wide-wire rule (scratch)
X9     top    E5 globally routed again, M2 to M4 adjusted     global    ..      ..     ..            (overflow 0)
              out over the lanes (scratch)                    route
X10    top    E5 globally routed again, three long nets       global    ..      ..     ..            (overflow 0)
              typed as clock nets (scratch)                   route
E6     top    E4 mended again: nets over 180 ps on the        routed    +32.9   +3.4   ..            0 [10]
              clock layers
E7     top    E4 mended again: long nets from weak drivers    routed    +52.0   +0.8   ..            8 [10]
              given a BUFx6f, M4 closed in the die-edge
              strips
E8     top    E7's mend with repeaters at their drivers,      mend      +52.8   +0.8   ..            5 [10]
              strong-driven long nets left in place
X12    top    E8 routed again near its markers (scratch)      mend      ..      ..     ..            8, stopped
X13    top    E8 with a patch over its via stack (scratch)    patch     ..      ..     ..            0
E9     top    E8's repeaters with E7's nets moved, then the   routed    +44.9   -4.8   ..            0 [10]
              patch stage
E10    top    E9's mend, then the hold stage (6 buffers)      routed    +44.9   +5.8   6             0 [11]
R14    top    R12's repair, then the mend, the hold stage     routed    +45.5   +5.5   2             0 [11]
              and the patch stage
X14    top    R14's mend through the fix-up stage (scratch)   fix-up    +45.5   +5.5   2             0 [11]
E11    top    E9's mend through the fix-up stage              routed    +44.9   +5.8   19            0 [11]
R15    top    R14's mend through the fix-up stage             routed    +45.5   +5.1   8             0 [11]
RL1    lane   the clean-checkout run's lane (commit bf212ef)  routed    +149.8  +3.4   3,805         0 [12]
E12    top    make top-eco on R15: swap, route, repair        repair    +60.7   +10.0  ..            0 [12]
RL2    lane   the clean-checkout run's lane, fifth start      routed    +150.1  +3.1   3,805         0 [13]
              (commit 50cde9b, twelve threads, new machine)
X15    top    RL2's top: far registers behind a buffer at     tree      ..      ..     ..            [13]
              the spine's edge (scratch), stopped
X16    top    RL2's top: core-clock registers into the spine  tree      ..      ..     3,759 tree    [13]
              before sizing (scratch)
RL3    lane   the clean-checkout run's lane, sixth start      routed    +152.9  +3.7   3,805         0 [14]
              (commit 1f48a4b, new machine)
X17    top    the run's top on RL3, routed, before its        routed    +53.8   -3.5   ..            0 [14]
              repair: flat timing trial (scratch extraction)
R16    top    the run's top on RL3 through its mend, fix-up   routed    +3.7    +3.9   125 fix-up    1 [15]
              (29 ps at the lanes' clock pins) and patch
X18    top    R16's three slew nets routed again, typed as    routed    ..      ..     ..            (scratch)
              clock nets, incremental global route
X19    top    the same from a global route of the whole       route     ..      ..     ..            375, stopped
              level, M2 to M4 closed in the die-edge strips
              (scratch)
X20    top    R16's flow with the outer lanes' scan ports at  global    +51.9   +1.4   185           (overflow 0)
              the spine's ends (scratch)                      route
R17    top    the run's top on commit 0c8ea6e: scan ports     routed    +53.5   +3.5   133 fix-up,   0 [16]
              moved, port budgets after extraction; the                                13 shift
              fix-up again in the shift mode (commit
              839df79)
R18    top    R17's mend, the fix-up with 15 ps at the        fix-up    ..      ..     526 fix-up    139, ended
              registers that the lanes' outputs feed                                                 [16]
              (commit b6aab1c)
R19    top    R18 with the first held route in a session of   fix-up    +53.1   +4.4   526 fix-up    7 after 6
              its own (commit ed4f7d9); its shift stage cut                                          passes [16]
              by the session's end
X21    top    R19's sixth pass: one more pass with all 12     fix-up    ..      ..     ..            3 (scratch)
              nets that its check names
R20    top    R17's mend, the fix-up routing every net that   routed    +53.2   +4.5   526 fix-up,   0 [17]
              its markers name (commit fd84597)                                        28 shift
X24    top    R20's sixth fix-up pass: its marker's nets      fix-up    ..      ..     ..            1, 1, 0
              routed again by the ECO lane's marked-net                                              (scratch)
              stage (scratch)
E13    top    make top-eco on R20: swap and route, on RL3's   global    +40.8   +10.0  ..            0 [17]
              views                                           route
E14    lane   make lane-eco on RL3 (commit 1d3e5db): swap,    global    +11.0   +8.2   ..            14 in the
              route stopped after eight iterations, the       route                                  check, then
              marked-net stage                                                                       10 to 25,
                                                                                                     stopped [17]
=====  =====  ==============================================  ========  ======  =====  ============  ==========

[2] after the stubborn-tile pass; R9 had routed in its ordinary iterations.
[3] the flow's own figures in its mode with the updated kit, extracted
after the route (at global route +11.0 and +8.2 ps); the route took over
four hours and ended in its stubborn-tile iterations (records: closure,
third and fourth rounds).
R13's setup is the flow's, extracted after its route.
[4] RCX wrote nets with an empty connection section (STA-1670).
[5] sign-off S11 after the routed repair's two rounds (721 hold buffers);
before them the flow read +34.4 and -4.0 ps.
[6] against the strips' blockages, taken out after the route; sign-off's
routing check passed (S12, which read hold -2.9 ps at FF). Not used: the
frozen top is R12 (record: closure, fourth round).
[7] X5a routed every signal net again and was stopped (527,625 markers at
30% of its first iteration); X5b to X5d stopped on stored guides, crashed on
stored access points, and lost the held nets' own wires, each mended in the
stage (record: kit-update ECO).
[8] the flow's figures, extracted. X6: before its first round; the
round's first pass kept M2 shorts under held wires, and its second pass
stopped on stored guides (DRT-0218), which a second detailed route in one
session rejects. E4: after its third repair session (7 slew violations
left; 45 hold buffers at the route, 89 in the first session), every second
pass routed in a session of its own; sign-off S14p (``--only``) met setup
and hold and failed slew on 7 pins (worst 331 ps); the whole run S14 had
not finished at the landing (record: kit-update ECO).

[9] the flow's figures, extracted after the mend, on the flow of commit
16ac29b (comments changed in a2b5609); the router ended with 0 markers and
its full rule check found 9 on 2 nets, which one more pass cleared; 5 slew
violations left; sign-off S15p (``--only``) and S15 (whole, ``--record``)
on commit a2b5609. X7 was stopped by the machine's memory limit, and X8
and X9 (scratch, on E5) moved none of the long nets to M7 (record: kit-update ECO, second round).

[10] the flow's figures, extracted after the mend; violations are the
router's full rule check after the mend's passes. Sign-off with ``--only``:
S16p on E6 (slew 2 pins, worst 294 ps; setup +61.9 ps, hold +3.4 ps) and
S17p on E7 (routing 8 markers, slew 1 pin at 282 ps; setup +64.8 ps, hold
+0.8 ps). E6 and E7 ran on working trees of the mend between commits
9283869 and 724e206 (the record gives each one's arguments), E8 on commit
724e206; E8 was stopped before its final database; E9 ran the mend of
commit e34c20b and the patch stage of commit 1687a0e, and was signed off
with ``--only`` in S18p (slack fails on hold, -4.8 ps; slew, routing and
clocks pass) (record: kit-update ECO, third round).

[11] the flow's figures, extracted after the stage after the mend (the
hold stage or the fix-up stage); hold buffers are those that stage added;
violations are the router's full rule check. E10 ran the hold stage of
commit 0532092 on E9's mend and was signed off whole in S19 (SIGNOFF PASS,
``--record``, commit 5104703), where flat timing missed hold by 3.0 ps;
R14 ran the frozen top's new stages of commit 5104703 and was not signed
off (4 slew pins over 250 ps in the flow); X14 ran the fix-up stage of
commit bdeef16 without the lanes' clock-pin uncertainty. E11 and R15 ran
the fix-up stage of commit bdeef16 (hold read with 18 ps of uncertainty at
the lanes' clock pins), E11 from a scratch makefile in the ECO build
folder; S23 (R15) and S24 (E11) are their whole sign-off runs with
``--record`` on commit 66fb96e: SIGNOFF PASS; S20 to S22 were stopped
(record: kit-update ECO, fourth round).

[12] this stop (record: release run, runs/release.rst). RL1 is the lane
of the clean-checkout run's fourth start, from its own stamps through global
route and its own detailed route (3 h 10 min, 0 markers; its routed repair
changed nothing), signed off in that run (SIGNOFF PASS, ``--record`` in its
own clone); its figures are sign-off's. E12's are the flow's after the
routed repair's third session (8 slew pins over the repair's margin left to
the mend); its mend was ended twice by the machine's memory limit.

[13] the next stop (record: release run, fifth start). RL2 is the lane of
the clean-checkout run started again on a new machine from an empty build
folder (detailed route 3 h 16 min on twelve threads, 0 markers after the
stubborn-tile iteration; its routed repair changed nothing), signed off in
that run (SIGNOFF PASS, ``--record`` in its own clone); its figures are
sign-off's. The same run's top was not finished: its clock tree would fail
the port-skew bar (record). X15 stopped at the tree step, which skipped the
whole clock net (CTS-0105); X16 ran the place and tree steps of the flow of
commit 7b43c8f in a scratch folder on the run's global placement (port
registers within -21.7 / +34.3 ps of their mean at the tree, SS, placement
wires).

[14] the next stop (record: flat hold at SS, the lane views' gap at each
corner, and the SLVT check). RL3 is the lane of the clean-checkout run
started again on a new machine from an empty build folder (``make -k -j3
lane-eco top-final`` on commit 1f48a4b): detailed placement HPWL
158,988.1 um as in RL2, detailed route 1 h 42 min on twelve threads
(markers 15,019, 2,292, 1,826, 190, 123, 58, 12 and 0, against RL2's
3 h 16 min with 25 markers held over two iterations), signed off by
``signoff run signoff/vxe_lane.toml --record`` in the run's clone: SIGNOFF
PASS, setup +152.9 ps, hold +3.7 ps, 37.84 mW, IR 0.347%, clock slew
47.5 ps, port skew 12.1 ps at SS; SLVT 18.2% (tests/slvt_share.sh). Its
views' hold gaps were measured on it (make lane-view-gap). X17 is the same
run's top on RL3's views, routed in 43 min to 0 markers; its figures are
tests/flat_timing.sh's on its routed database before the routed repair,
extracted in a scratch session with one SPEF for both corners, the lanes
from RL3's sign-off (flat setup at SS, flat hold at FF; flat hold at SS
+15.2 ps).

[15] this stop (record: flat hold at SS, the lane views' gap at each
corner, and the SLVT check). R16 is the clean-checkout run's top: stamps
through its routed repair on commit 1f48a4b, then ``make top-final`` on
commit edd5006 (the mend, the fix-up with 29 ps at the lanes' clock pins,
the patch stage and the final views). Its figures are sign-off's, from S25,
its whole sign-off run without ``--record``: SIGNOFF FAIL on 3 slew pins
(402 ps at most) and one router marker; flat timing met in both modes at
both corners (setup +6.8 ps and hold +12.8 ps at SS, hold +3.9 ps at FF);
SLVT 15.0%. X18 and X19 ran in scratch sessions on R16's fix-up database.
X20 ran the top's flow from its floorplan to global route in a scratch copy
of the build, on RL3's views and R16's synthesis, with eight threads; its
figures are the flow's after its global-route repair.

[16] this stop (record: flat hold at SS, the lane views' gap at each
corner, and the SLVT check). R17 is the clean-checkout run's top from its
floorplan on, on commit 0c8ea6e's flow (at its global route: +50.5 ps,
142 hold buffers, overflow 0); its shift stage, patch and final views ran
on commit 839df79's. Its figures are sign-off's, from S27, its whole
sign-off run with ``--record``: SIGNOFF PASS, setup +53.5 ps at SS, hold
+5.1 ps at FF in the functional mode and +3.5 ps in the shift mode. S26,
the same run before the shift stage, had failed on hold in the shift mode
(-0.9 ps on ``scan_in[35]``). Flat timing fails at FF (-1.3 ps on 13 paths
from lane 5 into station 1), so R17 is not signed off. R18's fix-up was
ended by the memory limit after its first held route (139 markers).

[17] this stop (record: flat hold at SS, the lane views' gap at each
corner, and the SLVT check). R20 is the clean-checkout run's top on R17's
stamps through its mend, then ``make top-final`` on commit fd84597: the
fix-up (526 hold buffers; the router's check found 139, 36, 17, 8, 10 and
1 markers after its six passes), the shift stage (28 hold buffers; 11, 5
and 0 markers), the patch stage (0 markers, nothing patched) and the final
views. Its figures are sign-off's, from S28, its whole sign-off run with
``--record``: SIGNOFF PASS, setup +53.2 ps at SS, hold +5.1 ps at FF in
the functional mode and +4.5 ps in the shift mode, +15.3 ps at SS. X21 ran
in a scratch session on R19's sixth pass, X24 in a scratch copy of R20's
sixth fix-up pass. E13 is the ECO top of the run's clone on R20's final
database (commit fd84597): the swap replaced 5,786 banned cells (5,466
inverters, 317 four-input AOI and OAI cells, 3 flops), and its figures are
the route stage's after its repair at global route (hold -38.3 ps before
it); its detailed route ended with 0 violations. E14 is the ECO lane of the
same clone on commit 1d3e5db; its figures are the route stage's after its
repair at global route, and its markers the router's full check's.

R1 to R4 ran on the flow of commits 886b413 to ccc88fe (the README names
the commit of the figures). TT1 to TT3 and R1, R2 ran in scratch copies of the
checkout; R3 was routed in a copy with the committed flow and its results were
taken into the build. S1 and S2 are the whole sign-off runs of R3 and R4; the
top's setup miss is on 11 scan-port paths in the functional mode, its hold
miss comes from building it on the lane's early views (record: first pass to
GDS).

R5 and R6 are the clean-checkout run of ``make -j2 signoff`` on commit
8bd3b8a (the first pass's flow), whose sign-off runs are S3 (lane, OPEN) and
S4 (top, FAIL on IR drop once the lanes' power was counted); record: make
signoff from a clean checkout. R7 is the lane of the first closure round
(commit 820feb7), signed off in S5: SIGNOFF PASS, and R8 is the top on its views, signed
off in S6: FAIL (record: closure, first round).

X1 to X4 ran in scratch copies on the flow being written for the second
closure round; X2 and X4 give the flow's own figures (flow mode, extracted for
X2, global-route estimate for X4). R9 and R10 ran on the flow of the commit
of commit 1ce32a2, R9 signed off in S7 (SIGNOFF PASS) and R10 in S8 (FAIL);
R10's figures are S8's after its routed repair, and its hold buffers are
counted by flow/hold_classes.tcl (record: closure, second round).

R11 and R12 ran from an empty build folder on a new machine, the lane on the
flow of commit 6b3fa33 (unchanged for the lane since 1ce32a2) and the top on
that of commit 6e8ac2c; R11 signed off in S9 (SIGNOFF PASS). E1 and E2 are the
lane's kit-update ECO on R11, E1 on the flow of commit 6e8ac2c and E2 on that
of commit cd962a3 (record: closure, third round).

X5 and X6 ran in scratch folders on the flow being written; E3 on the
flow of commit b9c77e0 (its repair; swap and route as E2), signed off in S13
(SIGNOFF PASS) on commit 0bf8dce; E4 on the flow of commits b9c77e0 (swap
and route) and cf00f04 (repair and finish) (record: kit-update ECO).

R12's routed repair and R13 ran on the flow of commit 5e13f8e (the top's
flow as in 6e8ac2c) and 52b23ee; S10 and S12 are sign-off runs with
``--only`` of R12 and R13, S11 the whole run of R12 with ``--record``
(record: closure, fourth round).

Records
-------

* Sizing the linear unit (T1, T3 to T6): why ``LINEAR_COLUMNS`` is 1.
* First placement of the top (T2): the gate on unconstrained scan outputs.
* Trial netlist (T7, T8): the placed figures of both levels.
* Bench, mutants and coverage: the survivors and why they stand.
* First pass to GDS (TT1 to TT3, R1 to R4, S1, S2): the top's tree on placed
  views, clk_cfg against clk_core, the lane's routing hot spot, the early
  views, and what sign-off left open.
* make signoff from a clean checkout (R5, R6, S3, S4): the first whole
  rebuild, and the top's IR drop with the lanes counted.
* Closure, first round (R7, S5): the causes of the first pass's misses and
  their fixes.
* Closure, second round (X1 to X4, R9, R10, S7): the repair stage on the
  routed database, hold at the top by class, the lane's hot spot, slew and
  the top's grid.
* Closure, third round (R11, R12, S9, E1, E2): the lane rebuilt on a new
  machine and signed off again, the top's fixes for S8's misses, and the
  first runs of the kit-update ECO on the lane.
* Closure, fourth round (R12's repair, R13, S10 to S12): the top signed off
  on all but slew and one clock pin, the long nets through the lanes' edge
  ring, flat timing met, and the lane's ECO route.
* Kit-update ECO (X5, E3, S13, X6, E4): the routed repair on changed nets
  only, the lane's ECO signed off, the top's ECO up to its repair.
* Kit-update ECO, second round (E5, X7, S15): the causes of S14's misses and
  the mend stage after the top's routed repair.
* Kit-update ECO, third round (X10, E6 to E9, X12, X13, S16p to S18p): the long nets
  moved to the upper layers, their coupling in the die-edge strips, and
  strong drivers, and the patch stage for a via stack's notch.
* Kit-update ECO, fourth round (E10, S19, R14, X14, E11, R15): a hold stage
  after the mend, the ECO top signed off, flat timing and the lane's fast
  view, the fix-up stage, and the frozen top through the same stages.
* Release run (RL1, E12): the lane views' derates, the clean-checkout
  run's fourth start, and the ECO top built through its stamps on R15.
* Flat hold at SS, the lane views' gap at each corner, and the SLVT check
  (RL3, X17, R16, S25, X18, X19): both checks restored with their fault
  cases, the views' gap measured at both corners, the fix-up's margin, and
  the clean-checkout run's frozen top and its sign-off misses.
