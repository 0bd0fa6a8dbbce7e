Kit-update ECO: the routed repair on changed nets only, the lane closed, the top
=================================================================================

This round took the kit-update ECO on from E2 (record: closure, fourth
round). E2's routed repair had changed one cell and was routing the whole
swapped lane again; that full route had run for over two and a half hours
and was in its stubborn-tile iterations at the last stop. The round made the
repair route only what it changed (X5), closed the lane's ECO on it (E3),
gave the ECO levels a synthesis netlist that the updated kit can read, and
started the top's ECO (E4). X6 tried the same repair on the frozen top R12.

The routed repair on changed nets only (X5)
-------------------------------------------

Each try ran in a scratch copy on E2's routed database, six threads.

X5a followed the ECO round of the sign-off tool's closing notes: the wires
of the two nets on the changed cell destroyed before ``global_route
-end_incremental``, every other wire kept. The detailed router routed every
signal net again all the same::

    [INFO DRT-0184] Done with 189292 vertical wires in 5 frboxes and 132695 horizontal wires in 5 frboxes.
        Completing 30% with 527625 violations.

and was stopped. This build's detailed router has no incremental mode
(``detailed_route`` offers none); it takes every signal net as its own.

X5b made every untouched routed net special for the route, with its wire's
shapes copied into a special wire, so that the router takes it as fixed. The
router then counted 43,451 special nets and 2 signal nets, and stopped on the
held nets' guides stored in the routed database::

    [ERROR DRT-0218] Guide is not connected to design for net u_ingest/_0557_

X5c cleared the held nets' guides. The two nets routed in 21 s with 0
markers, and the router crashed writing access points back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Two probes on the routed database (two nets' wires removed, the rest held)
showed that with the database's stored access points cleared the router
writes back without a crash, and that it destroys the own wire of every
special net (43,448 nets had none after it). The stage therefore detaches
each held net's wire before the route and attaches it again after, and
checks the held nets' total wire length before and after; the probe ended
with no signal net of two or more pins without a wire.

Extraction rewrites the wires that it reads (record: closure, second
round), and the held nets keep theirs, so in this mode extraction runs in a
session of its own on the database just written.

The mode is ``REPAIR_ROUTE=changed`` of flow/repair_routed.tcl, used by both
ECO levels; the frozen stages keep ``REPAIR_ROUTE=all``, whose commands are
as before. The change of the script's text renamed the frozen stages' stamps
(their hash covers it); their stamps in the build folder were carried over
to the new names by hand, since their commands did not change, and a clean
build runs them as before.

The lane's ECO (E3)
-------------------

E3 is ``make lane-eco`` from E2's routed database with the new mode (commit
b9c77e0), six threads. Its repair, in the flow's mode with the updated kit::

    Repair before: setup 29.6 ps, hold -1.7 ps, slew violations 0, capacitance violations 0
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Repair round 1: wires of 2 nets on changed cells removed
    Repair round 1: 1 cells new, moved or resized, 2 nets without wires
    Repair: 43449 nets held with 803493 shapes, wire length 4514090
    [INFO DRT-0199]   Number of violations = 0.
    Repair after round 1: setup 29.6 ps, hold 1.8 ps, slew violations 0, capacitance violations 0

The stage took about 8 minutes. The final stages and the three timing views
followed; the ECO lane's LEF is byte for byte the frozen lane's.

The ECO's own targets on E3 (tests/eco_targets.sh lane)::

    eco_targets: banned cells in 6_final.v: 0 of 43657 instances
    eco_targets: 42948 instances frozen, 42944 of them standard cells, 43657 after the ECO
    eco_targets: replacements: 5011 swapped, 706 split inverters
    eco_targets: other changes: 3 added, 0 removed, 2 resized, 0 replaced then resized
    eco_targets: 5 other changes, 0.01% of the frozen standard cells

and its fault mode found both planted faults.

The first sign-off run of E3 failed ``size`` and could not run ``equiv``::

    FAIL  size         1 of 2 items passed
            fail mapped: 10 cell types with no Liberty and no [[macro]] entry: AOI211x1_ASAP7_75t_L, ...
    ERROR equiv        0 of 1 items passed

The ECO work folder had taken the frozen synthesis netlist along, and that
netlist names banned cells that the updated Liberty no longer has. Each ECO
level now synthesizes the frozen RTL again on the updated kit (banned cells
dont_use) as sign-off's reference netlist (commit 0bf8dce). The lane's took
3.5 minutes and has no banned cell; ``--only size,equiv,rtl`` passed on it
(equivalence with ``scan_en`` = 0, as for the frozen lane; one of 19,368
compare points, ``u_linear.features[63]``, rests on 20,000 random cycles in
the rtl check).

Sign-off run S13 is the whole ``signoff run signoff/vxe_lane_eco.toml`` on
E3 with ``--record`` (four jobs; the first attempt, which failed ``size``
and ``equiv`` as above, was stopped once that was known)::

    SIGNOFF PASS vxe_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures against the frozen lane's S9 (R11):

=====================================  ==================  ==================
figure                                 frozen lane (S9)    ECO lane (S13)
=====================================  ==================  ==================
setup at SS, func                      +151.2 ps           +141.9 ps
hold at FF, func and shift             +3.2 ps             +1.85 ps
slew at SS, worst                      within 250 ps       207.8 ps
clock slew at TT, worst                within 60 ps        47.9 ps
port skew at SS, func                  36.8 ps             14.2 ps (shift 37.7 ps)
static IR drop, worst rail             0.347%              0.353% (VSS)
power                                  37.84 mW            37.97 mW
placed cells                           42,944              43,653
wire                                   217,816 um          218,998 um
router markers, DRC, LVS               0, pass, pass       0, pass, pass
=====================================  ==================  ==================

The ``frozen`` check kept ports, pins, pin order and outline (0 changes) and
counted 709 cells added, 0 removed, 5,013 resized, 1,879 moved and 26,824
nets routed again; of those, tests/eco_targets.sh classifies all but 5 as
the replacement of a banned cell (the 4,305 inverters that became x2 are
resizes, the 706 split AOI and OAI cells each a resize and an added
inverter). tests/scan_shift.sh (the ECO netlist with the frozen chain map)
passed all four chains, and tests/scan_ports.sh on E3's database passed.
E3's repair stage was run again in a scratch folder on the commit that cut
the changed route into passes (d80ead4): its round-1 database is byte for
byte E3's.

The top's ECO (E4)
------------------

E4 is ``make top-eco`` on R12's final database, twelve threads. Its swap
and its new route start on the frozen lane's views (the ECO keeps the lane's
LEF), so that they ran beside the lane's ECO. The swap::

    Swap before: 5833 banned cells, flop 4, latch 0, inverter 5512, and_or_invert 317
    Swap: 5833 replaced, flop 4, latch 0, inverter 5512, and_or_invert 317
    Swap after: 0 banned cells, flop 0, latch 0, inverter 0, and_or_invert 0

(the four flops were SLVT scan flops, each taken to the LVT cell of the same
size). The new route, in the flow's mode with the updated kit::

    ECO route global route, before repair: setup 30.8 ps, hold 1.3 ps, slew violations 34, capacitance violations 0
    [INFO RSZ-0038] Inserted 92 buffers in 43 nets.
    [INFO RSZ-0032] Inserted 45 hold buffers.
    ECO route global route, after repair: setup 46.6 ps, hold 10.0 ps, slew violations 3, capacitance violations 0

and its detailed route went 11,084, 1,186, 673, 13, 7, 7 and 0 markers in
1 h 07 min (``ECO route: 5_eco_routed.odb written``). The synthesis of the
top's RTL on the updated kit ran beside it.

The routed repair, extracted, with the ECO lane's views::

    Repair before: setup 53.9 ps, hold 2.5 ps, slew violations 7, capacitance violations 0
    [INFO RSZ-0038] Inserted 40 buffers in 35 nets.
    [INFO RSZ-0032] Inserted 89 hold buffers.
    Repair round 1: 135 cells new, moved or resized, 277 nets without wires
    Repair: changed route pass 1 left 7 markers, 14 held nets in them

The 7 markers are M2 shorts where new cells' pins lie under held wires; they
stood through the pass's ten iterations. The second pass, with those 14 nets
freed, stopped before routing::

    [WARNING DRT-0215] Pin u_station2/u_skid/spare_data\[10\]$_DFF_P_/CLK not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_24_u_station2\/u_skid\/spare_clk

first with a plain global route for the freed nets (commit d80ead4), then
with the nets named by ``grt::add_net_to_route`` (commit d8e02aa); neither
global route wrote them guides (the router read the same 230 guides both
times). Probes on the lane ECO's database then found the cause: a second
``detailed_route`` in one session stops on a net's stored guides (DRT-0218),
where the first call in a fresh session routes the same net in the same
guides, also after they are put back from a copy (probes V1 and V2: the
net ``u_segmax/_1006_``, 6 guides; V1 routed it, V2 stopped on it). A pass
after the first therefore runs in a session of its own, and so does every
round after the first in the changed-net mode (commit cf00f04): the pass
loads the database that the pass before wrote, the held nets keep their
guides aside and get them back with their wires, the last pass places the
fill, and the top's repair stage runs up to three sessions, each from the
one before. The lane's E3 needed one round and one pass; the same repair on
this script writes the same DEF for E3's round-1 database (scratch rerun),
so E3 and S13 stand and their stamps were carried over.

E4's repair with this script, first session::

    Repair: changed route pass 1 left 7 markers, 14 held nets in them
    [INFO DRT-0199]   Number of violations = 17.   (pass 2, its own session)
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    Repair: changed route pass 2, in a session of its own, left 0 markers, 0 nets in them
    Repair after round 1: setup 53.6 ps, hold 9.4 ps, slew violations 12, capacitance violations 0

The three repair sessions, each one round, in the flow's mode with the
updated kit and extracted wires::

    session  before: setup  hold    slew   cells  nets  pass-1 markers  after: setup  hold     slew
    1        53.9 ps        2.5 ps  7      135    277   7 (14 nets)     53.6 ps       9.4 ps   12
    2        53.6 ps        9.4 ps  12     52     90    6 (4 nets)      53.0 ps       9.8 ps   5
    3        53.0 ps        9.8 ps  5      26     38    2 (4 nets)      53.0 ps       10.0 ps  7

Every second pass, in its own session, ended with 0 markers. Slew does not
converge: each round's new repeaters are sized before their wires exist
(EST-0027), and on their extracted wires some are again too weak, the class
of the frozen top's slew miss. The finish and GDS followed (E4's final
database).

tests/eco_targets.sh top on E4's netlist::

    eco_targets: banned cells in 6_final.v: 0 of 31261 instances
    eco_targets: replacements: 5833 swapped, 317 split inverters
    eco_targets: other changes: 330 added, 0 removed, 28 resized, 0 replaced then resized
    eco_targets: 358 other changes, 1.17% of the frozen standard cells

(reported only at the top; the 5% limit is the lane's), and its fault mode
found both faults.

X6 ran the same repair on R12's repaired database (scratch, frozen kit,
three rounds asked, four threads), as a fourth attempt at the frozen top's
slew: before it, in the flow's mode, setup 37.1 ps, hold 2.3 ps and 26 slew
violations (S11's 26 pins); its first round changed 155 cells and routed 283
nets, and the route kept 9 M2 shorts of the same kind through 19 iterations
in its first try and 10 in its second, so it ended with no figure after the
route. It was started again on commit cf00f04 (one round) and was running
when this record was landed.

Picture
-------

runs/vxe_lane_eco_routed.png is E3's final database (flow/picture.tcl, the
lane command of ``make pictures-eco``; the top's waits on E4).

First sign-off figures of E4 (S14p: ``signoff run signoff/vxe_top_eco.toml
--only timing,electrical,clocks,routing,placement,frozen``, four jobs; the
whole run S14 was started beside it): placement, frozen (ports, pins, pin
order and outline kept), parasitics, slack (33 of 33 items, both modes, every
corner) and corners pass; electrical fails on slew only::

    fail slew/func/SS: 7 pins over; worst wire15590/A 0.331 ns (at most 0.25), wire15575/A 0.3304 ns (at most 0.25)

against 26 pins and 546 ps on the frozen top (S11). tests/scan_shift.sh
passed all 36 chains of E4's netlist, and tests/scan_ports.sh on E4's
database passed.

S14p went on to fail two more groups. ``clocks``: clock slew 70.3 ps at TT
on 3 register clock pins (``u_station3/point_data_out[78]``, the leaf that
read 60.3 ps on the frozen top; the kit update's wire capacitance adds to
it). ``routing``: 44 rule markers that the router itself had not reported
(its passes ended with 0)::

    fail rules/Corner_Spacing/M2: 13 ... clknet_leaf_46_clk_core_regs and u_station2/net15480 at 257.677 126.423 um, ...
    fail rules/Corner_Spacing/M3: 19
    fail rules/Corner_Spacing/M4: 3
    fail rules/Lef58EolKeepOut/M4: 6
    fail rules/Lef58SpacingEndOfLine/M4: 2
    fail rules/Metal_Spacing/M4: 1

They lie along the spine's stations, where E4's repair sessions changed
cells. The likely cause, not yet shown: the held nets enter the router as
special wires, and the router judges a signal wire against special wires by
fewer rules (corner spacing and end-of-line among them) than against another
signal wire, so a pass can end clean beside a held wire that sign-off then
flags. The lane's E3 routed two nets and S13's routing check passed. Next:
list which of the 44 pairs are a held and a rerouted net, and route the
nets that a marker names again in a session where their neighbours are held
as signal wires' obstructions that the router checks fully, or re-check
each pass with the router's full rule set before it is accepted.

S14, the whole ``signoff run signoff/vxe_top_eco.toml`` on E4 with
``--record`` (eight jobs, about 100 minutes)::

    SIGNOFF FAIL vxe_top_eco (not signed off): 28 passed; failed: routing, drc, clocks, electrical; not applicable: antenna, record

The failures are S14p's (slew 7 pins, clock slew 70.3 ps on 3 pins, 44
routing-rule markers); the DRC deck finds the same places (12 M2 and 19 M3
corner-to-corner, 4 M4 spacing, in the windows it ran). Everything else
passes: LVS, equivalence on the top's synthesis on the updated kit, rtl,
bench, gatesim, mutants, faults, frozen (ports, pins, pin order, outline),
IR drop VDD 1.60% and VSS 1.49% (share 2.25%), power 308.9 mW, setup
+69.0 ps and hold +6.8 ps as sign-off's worst.
