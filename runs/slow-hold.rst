Flat hold at SS, the lane views' gap at each corner, and the SLVT check
======================================================================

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

Not run
-------

Flat timing with the new checks has not run on a final database, nor the
SLVT check on a final top or ECO database: this stop's machine came without the earlier build
folders, and the clean-checkout run had signed off only its lane (RL3,
SIGNOFF PASS; SLVT 18.2%, 7,818 of 42,943 cells, on its final database) at
this record. R15 and E11, the databases whose flat figures the README
gives, are gone, so their flat hold at SS was never read.
