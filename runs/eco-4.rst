Kit-update ECO, fourth round: hold after the mend (E10), the frozen top mended (R14)
=====================================================================================

E9 (record: kit-update ECO, third round) closed the ECO top's slew and
routing, but its mend, which routes every signal net again, the clock nets
too, left hold at -4.8 ps at FF on three inputs of lane 2 (S18p). This
round adds a scripted hold stage after the mend and runs it on E9's mend
(E10), and gives the frozen top the same three stages after its routed
repair (R14).

The hold stage
--------------

flow/hold_routed.tcl, in ``make top-eco`` between the mend and the patch
stage (flow/eco/eco.mk: ``HOLD_SOURCE=5_5_mend HOLD_MARGIN=5
HOLD_PASSES=4``), reads the mend's result, extracts it in a session of its
own and reads hold at both of the flow's corners. Where the worst hold is
at least the margin it hands its source on; otherwise it repairs hold to
the margin (``repair_timing -hold``) inside an incremental global route,
legalizes the new cells with every other cell locked, routes the nets of
the new cells with every other net held (flow/route_held.tcl), runs the
router's full rule check (drt::check_drc, every net a signal net, on cells
of eight rows) and routes the nets that its markers name again, up to four
checks. It then extracts its result and reads hold again. The patch stage
now reads the hold stage's result (``PATCH_SOURCE=5_5_hold``). The
procedures that the hold and patch stages share (sessions of their own,
extraction, the router's check, a held route of named nets) are in
flow/routed_eco.tcl.

Why a margin of 5 ps: sign-off read E9's hold exactly as the flow did
(-4.8 ps on the same pin, S18p), and 52 endpoints stood under 10 ps after
the mend, most of them station skid registers that had been repaired to
10 ps before it; under 5 ps there were six, five of them lane 2's inputs.

E10: E9's mend through the hold stage
-------------------------------------

E10: the mend's result of E9 (stamp unchanged), then the hold stage, the
patch stage and the finish, on commit 0532092; twelve threads. From the
hold stage's log (``5_5_hold``, 8 minutes)::

    Hold before: setup 44.9 ps, hold -4.8 ps, slew violations 0, capacitance violations 0
    u_lane2/rc_credit (vxe_lane)          358.2  353.4   -4.8 (VIOLATED)
    u_lane2/rst_n (vxe_lane)              361.8  361.4   -0.4 (VIOLATED)
    u_lane2/pt_valid[1] (vxe_lane)        341.9  341.6   -0.4 (VIOLATED)
    u_lane2/pt_valid[0] (vxe_lane)        348.8  351.0    2.3 (MET)
    u_lane2/pt_frame_end (vxe_lane)       335.6  339.1    3.6 (MET)
    u_station1/gen_slot[0].held[81]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  324.1  328.7    4.6 (MET)
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    Hold: 6 cells new, moved or resized: hold15615 (BUFx2_ASAP7_75t_R), u_station2/hold15614 (BUFx2_ASAP7_75t_R), ...
    Hold: 12 nets to route: ...
    Repair: 33474 nets held with 587664 shapes, wire length 3291441
    Hold: 5_5_hold_check1: 0 markers
    Hold after: setup 44.9 ps, hold 5.8 ps, slew violations 0, capacitance violations 0
    Hold: endpoints under 5 ps after the repair:
    No paths found.

The legalizer moved the six buffers by 1.5 um in all; the held route of the
12 nets ended its first iteration with 6 markers and its second with none
(DRT-0199), and the router's full check on the whole level found none. The
patch stage found no marker and handed the hold stage's result on.

S19, ``signoff run signoff/vxe_top_eco.toml -j 8 --record`` on E10 (commit
5104703, whose ECO stages are those of 0532092): SIGNOFF PASS, 32 checks
passed, antenna and record not applicable (the kit has no antenna rules;
the record check writes its figures to runs/signoff.csv)::

    PASS  electrical   19 of 19 items passed, 274 s
    PASS  slack        33 of 33 items passed, 280 s
    PASS  clocks       13 of 13 items passed, 713 s
    PASS  routing      6 of 6 items passed, 929 s
    PASS  lvs          7 of 7 items passed, 1317 s
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 2492 s
    PASS  drc          3 of 3 items passed, 4361 s
    PASS  faults       1 of 1 items passed, 676 s
    figures: ... power_mw=308.9 period_ns=1 setup_slack_ns=0.063499 hold_slack_ns=0.005786 ...
    SIGNOFF PASS vxe_top_eco: 32 passed; not applicable: antenna, record

Its items: setup +63.5 ps at SS, hold +5.8 ps at FF in both modes (on a
station 1 scan hop), worst slew 223 ps at SS (``wire15339/A``), clock slew
30.1 ps at TT, port skew 20.3 ps at SS and 22.0 ps at FF for ``clk_core``,
static drop VDD 1.595% and VSS 1.488%, power 308.9 mW.

Flat timing on E10 misses hold
------------------------------

tests/flat_timing.sh on S19's and S13's netlists and extraction (the
updated kit's Liberty)::

    FLAT func slow max worst 38.0 ps total 0.0 ps failing 0
    FLAT func fast min worst -3.0 ps total -5.6 ps failing 3
    FLAT shift slow max worst 4259.5 ps total 0.0 ps failing 0

The three are the station 2 to lane 2 paths that the hold stage had just
mended at the top (``u_station2/rc_credit[0]`` to
``u_lane2/u_segmax/credit_return``, -3.0 ps; ``pt_tile_end``, -2.0 ps;
``pt_valid[1]``, -0.6 ps). Read at the top through the lane's fast view,
the first has +5.8 ps: arrival 364.0 ps at ``u_lane2/rc_credit``, required
254.9 + 8.0 + 95.2 = 358.2 ps (the view's hold arc, 95.2 ps for a falling
input). Flat, the same path needs 104.1 ps at the pin: the lane's clock
reaches ``credit_return`` 145.2 ps after its clock pin, its hold time is
4.4 ps and the data take 45.5 ps from the pin.

Cause, read in the lane alone (scratch session on E3's final database,
its extraction and the updated kit's fast Liberty, the constraints as the
view's session reads them): ``report_checks -path_delay min -from`` each
input gives its hold requirement at the pin as the capture clock's latency
plus the hold time less the data's delay from the pin, and
``write_timing_model`` in the same session wrote lower hold arcs:

=================  ==================  =====================
input              view's hold arc     lane's own paths
=================  ==================  =====================
``rc_credit``      95.2 ps             104.3 ps
``rst_n``          98.9 ps             108.2 ps
``pt_tile_end``    88.0 ps             97.5 ps
``pt_valid[1]``    79.0 ps             89.6 ps
=================  ==================  =====================

Neither the inputs' and clock's transitions (12 ps at the clock pin and
8 ps at the input, as the top drives them: 86.06 ps for 85.85 ps on
``rc_credit``'s rising arc) nor the lane's clock uncertainty (0 ps against
8 ps: the same view) explain the 9 to 11 ps. The view is what
``write_timing_model`` writes; sign-off's top check times the lanes by the
project's views as given, so its hold at the lanes' inputs is as
optimistic as they are, and only flat timing shows it. The routed repair's
10 ps of hold margin had covered this on R12 and E5 (flat +2.3 and
+1.8 ps); the hold stage's 5 ps did not.

The fix-up stage
----------------

The hold stage became the fix-up stage (flow/fixup_routed.tcl, commit
bdeef16) with two changes:

* hold checks at the lanes' clock pins are read with 18 ps of hold
  uncertainty in the stage's session (``FIXUP_BLOCK_CLOCK_PINS``,
  ``FIXUP_BLOCK_HOLD_UNCERTAINTY``): the constraints' 8 ps and the view's
  gap, so that the repair's 5 ps margin holds flat;
* the drivers of pins over 230 ps at SS (``FIXUP_SLEW_LIMIT=250``,
  ``FIXUP_SLEW_MARGIN=20``) are stepped up, one drive a pass, to the next
  drive of their own kind and Vt on the extracted wires, before the hold
  repair; no cell is added, since a repeater half way along the top's long
  nets would stand over a lane.

The frozen top took the mend, the hold stage and the patch stage (commit
5104703): R14. Its mend (the same arguments as the ECO top's) moved 123
nets to the clock layers with 58 BUFx6f repeaters and split the station 3
clock leaf; the flow read 26 slew violations before it and 4 after it
(one marker left after its five checks), setup 37.1 -> 45.5 ps, hold
2.3 -> 3.4 ps. The hold stage added 2 hold buffers (hold 5.5 ps) and its
second check pass cleared the mend's last marker. R14 was finished but
not signed off: its four slew pins, read in a scratch session at SS on
the hold stage's extraction::

    output7528/A                          250.00  272.20  -22.20 (VIOLATED)
    u_collector/u_skid/_1420_/Y           250.00  270.07  -20.07 (VIOLATED)
    wire14870/A                           250.00  260.23  -10.23 (VIOLATED)
    wire14872/A                           250.00  253.99   -3.99 (VIOLATED)

The first two are one net: an INVx1 of the collector drives 71.5 um to an
output port's buffer, routed by the mend on M6 (16.8 fF of wire). The
others are loads of the mend's own BUFx6f repeaters, whose nets run down a
channel, along the die's south strip and up the next (``mend_net_1715275``:
119 um of M4 and 74 um of M5; ``mend_net_2315281``: 120 um of M6, 50 um of
M5 and 34 um of M7).

X14 (scratch, on R14's mend: the fix-up stage as committed in bdeef16 but
without the lanes' clock-pin uncertainty, which came after it): six pins over 230 ps, five
drivers stepped up in five passes (the INVx1 to INVx2; the repeaters to
BUFx10, BUFx12, BUFx16f and BUFx24), two hold buffers, 14 nets routed with
every other net held; the check found one marker, which one more pass
cleared::

    Fixup after: setup 45.5 ps, hold 5.5 ps, slew violations 0, capacitance violations 0
    Fixup: 1 pins over 230 ps after the repair: wire14870/A

E11 and R15: the fix-up stage
-----------------------------

Both on commit bdeef16, twelve threads. E11: the fix-up, patch and finish
stages on E9's mend (the mend's result of E9, unchanged), run in the ECO
build folder by the ECO chain's own commands from a scratch makefile
without its stamps, since the frozen top's new stages make every ECO stamp
stale (``make top-eco`` would build the ECO top again from the swap). Its
first start was stopped by the machine's memory limit (the router's check
of the whole top takes 22 GB, and two ran at once beside a lane's detailed
route; the kernel ended the larger); it was started again alone. R15: the
frozen top's chain (``make top-final``) from R14's mend through the fix-up,
patch and finish stages.

E11, from the fix-up stage's log (``5_5_fixup``): with 18 ps of hold
uncertainty at the lanes' clock pins, 14 endpoints stood under the 5 ps
margin, all of them lane inputs::

    Fixup: hold uncertainty 18 ps at 8 block clock pins
    Fixup before: setup 44.9 ps, hold -14.8 ps, slew violations 0, capacitance violations 0
    u_lane2/rc_credit (vxe_lane)          368.2  353.4  -14.8 (VIOLATED)
    u_lane2/rst_n (vxe_lane)              371.8  361.4  -10.4 (VIOLATED)
    u_lane2/pt_valid[1] (vxe_lane)        351.9  341.6  -10.4 (VIOLATED)
    ...
    Fixup: 0 pins over 230 ps:
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    Fixup: 5_5_fixup_check1: 1 markers
    Fixup: 5_5_fixup_check2: 0 markers
    Fixup after: setup 44.9 ps, hold 5.8 ps, slew violations 0, capacitance violations 0

R15, from the same stage's log: the same five drivers stepped up as in
X14, 8 hold buffers, 26 nets routed, one marker cleared by the second
pass::

    Fixup before: setup 45.5 ps, hold -3.0 ps, slew violations 4, capacitance violations 0
    Fixup: 6 pins over 230 ps: output7528/A u_collector/u_skid/_1420_/Y wire14870/A wire14872/A wire14888/A wire14830/A
    [INFO RSZ-0032] Inserted 8 hold buffers.
    Fixup: 5_5_fixup_check2: 0 markers
    Fixup after: setup 45.5 ps, hold 5.1 ps, slew violations 0, capacitance violations 0
    Fixup: 1 pins over 230 ps after the repair: wire14870/A

Both patch stages found no marker and handed their source on.

Sign-off of R15 and E11
-----------------------

S20, the whole run of R15 (``signoff run signoff/vxe_top.toml -j 8
--record``, commit 66fb96e), found slew and clock slew passing and failed
only on the two pending rows, which sign-off asks to remove once nothing
fails under them::

    FAIL  electrical   19 of 20 items passed, 374 s
            fail pending/*: nothing fails under the pending row vxe_top:electrical: remove the row
    FAIL  clocks       13 of 14 items passed, 794 s
            fail pending/*: nothing fails under the pending row vxe_top:clocks: remove the row

It was stopped there and the rows left signoff/pending, which is now
empty. S21 and S22, the whole runs of R15 and E11 side by side beside the
own checks, a scan-shift build and the clean-checkout run's lane route, ran
out of time on gate-level simulation (``no verdict after 20 minutes`` on
one seed each, and the tests after it not run), with every other check
passed so far; the machine's memory limit had meanwhile ended the lane's
route. Both were stopped, and S23 and S24 ran side by side alone (seven
jobs each, commit 66fb96e with the pending list emptied, ``--record``)::

    SIGNOFF PASS vxe_top: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS vxe_top_eco: 32 passed; not applicable: antenna, record

=============================  ===================  ===================
item                           S23 (R15, frozen)    S24 (E11, ECO)
=============================  ===================  ===================
setup at SS                    +63.1 ps             +63.5 ps
hold at FF, func / shift       +5.5 / +7.4 ps       +5.8 / +5.8 ps
worst slew at SS               238 ps               223 ps
clock slew at TT               28.8 ps              30.2 ps
port skew, clk_core, SS / FF   19.1 / 19.8 ps       20.3 / 22.0 ps
static drop VDD / VSS          1.589 / 1.482%       1.595 / 1.488%
power                          307.7 mW             308.9 mW
=============================  ===================  ===================

The project's own checks, as make runs them:

* tests/flat_timing.sh on S23 with S9's lane (frozen) and on S24 with S13's
  lane and the updated kit (ECO)::

      frozen: FLAT func slow max worst 41.6 ps, func fast min worst 3.8 ps,
              shift slow max worst 4265.6 ps, shift fast min worst 3.8 ps, failing 0
      ECO:    FLAT func slow max worst 38.1 ps, func fast min worst 1.8 ps,
              shift slow max worst 4259.5 ps, shift fast min worst 1.8 ps, failing 0

  Both pass. The ECO's flat setup (+38.1 ps) is under the 40 ps kept at
  closure for the ECO, which applies to the frozen design (+41.6 ps).
* tests/scan_shift.sh top and tests/scan_ports.sh top on R15 and on E11:
  PASS (36 chains, 2,452 shift cycles; 36 scan inputs reach 4 SI pins and
  32 lane scan inputs).
* tests/eco_targets.sh top on E11: no banned cell in 31,297 instances
  (PASS); the change classification against the build's frozen netlist,
  now R15's, FAILS (``1 listed replacements not in the ECO netlist, first
  u_collector/u_skid/_1420_``: the fix-up stepped that INVx1 up to INVx2 in
  R15, while E11 started from R12). Against E11's own start, R12's netlist
  as ``make handoff-frozen`` copied it on commit 0bf8dce
  (``ECO_FROZEN_NETLIST``): 5,833 swapped, 317 split inverters, 366 added,
  28 resized, 394 other changes (1.29% of the frozen standard cells,
  reported), PASS. Its fault case passes.
* make measure on R15 and make measure-top-eco on E11 (own figures): SLVT
  17.2% and 17.6%, utilization 25.3% and 25.9%, channels 10.368 um, spine
  25.920 um, floorplan check pass.

The clean-checkout run
----------------------

``make -k -j2 signoff SIGNOFF_ARGS=--record`` was started from an empty
build folder in a fresh clone on commit bb30bde (lane stages unchanged
since R11). The machine's memory limit ended its lane's detailed route
46 minutes in, while two of the top's fix-up stages ran their router
checks (22 GB each) beside it; it was started again on commit 66fb96e with
the lane's stages through global route kept (their inputs unchanged), and
the limit ended the route again about 40 minutes in, beside two sign-off runs and a scan-shift build.
It was started a third time on commit be9c143, alone on the machine but
for the frozen hand-off views, and was in its lane's detailed route when
this stop ended. Its lane and top stages up to the mend have the same
inputs on all three commits.
