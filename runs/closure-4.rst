Closure, fourth round: the top's sign-off, its long nets, and the lane's ECO
==========================================================================

This round took up the build folder of the third round, with R12's routed
repair and the lane ECO's route (E2) both stopped in detailed routing. Both
were started again from their last finished stage on commit 5e13f8e (the
stage hashes were unchanged, so nothing before them ran again).

R12's routed repair
-------------------

The stage read the same figures as in the third round, and ran both of its
rounds (flow mode, extracted after each detailed route)::

    Repair before: setup 34.4 ps, hold -4.0 ps, slew violations 104, capacitance violations 0
    Repair round 1: 814 cells new, moved or resized, 1641 nets without wires
    Repair after round 1: setup 41.0 ps, hold -7.4 ps, slew violations 26, capacitance violations 0
    Repair round 2: 507 cells new, moved or resized, 2028 nets without wires
    Repair after round 2: setup 37.1 ps, hold 2.3 ps, slew violations 26, capacitance violations 0
    Repair: 2 routed rounds, 5_4_repair_round2.odb handed on

The second round inserted 101 buffers on 68 nets and resized 40 cells for
slew, found no setup miss, and inserted 366 hold buffers against its 10 ps
margin; only two endpoints were below zero (the worst
``u_cfg_slave/_968_/D`` at -7.45 ps, which in the flow's mode carries 10 ps
more hold than sign-off asks of the configuration inputs). Each detailed
route cleared in its ordinary iterations (round 2: 10,383 markers first,
0 last).

Sign-off of R12 (S10, S11)
--------------------------

S10 ran the timing, grid, power, IR, routing and placement checks on R12's
final database (``--only``, its own ``--out``); S11 is the whole run with
``--record``. S11 was started by a helper script that was then stopped in
favour of S10; its sign-off process went on to the end, and its figures are
the same as S10's where both ran. In both modes at every corner:

* setup +63.9 ps at SS (``rec_tready`` into the collector's clock gate),
  hold +2.3 ps at FF (a station's slot register into its skid buffer), and
  every recovery, removal and pulse-width item met: S8's four scan-out paths
  and the 12 shift-mode hold misses are gone;
* port skew 16.9 ps at SS on the 558 ``clk_core`` port registers (27.8 ps at
  TT, 33.4 ps at FF; S8 read 90.1 ps), 1.7 ps on the 89 ``clk_cfg`` ones;
* static drop VDD 1.59% and VSS 1.48% against the 2.25% share, every supply
  pin on its net (S8 could not compute the drop);
* power 307.7 mW with the lanes; 0 router markers, no open or short,
  placement legal, DRC and LVS pass (S11).

Two items still failed:

* **Slew**: 26 pins over 250 ps at SS (worst ``wire14886/A``, 546 ps), each
  the input of a repeater that the repair's second round had inserted.
* **Clock slew**: one register clock pin, ``u_station3/point_data_out[78]``,
  at 60.3 ps at TT against 60 ps.

The long nets
-------------

The same count of 26 after each round pointed at the repair itself. Its
extraction has no parasitics for the nets it makes, so it sizes its
repeaters on a wire load model, which on this kit is no wire at all::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

A repeater between lanes can only stand in a channel, about one lane width
from the next, so each was a BUFx2 driving over 120 um. Own readings on the
repaired database (scratch sessions, not committed) showed where those wires
went: ``net14881``, from ``wire14887`` at (248.2, 54.0) in the spine's mouth
to ``wire14886`` at (129.1, 64.0) in the channel west of ``u_lane1``, is
229.6 um long, 119.4 um of M2 and 110.5 um of M3, with 7.2 kOhm in the
extraction. It runs down the channel and along the 2.16 um strip between the
lane and the die's south edge, not over the lane: the lanes block M1 to M6,
M7 runs vertically and M8 and M9 carry only supply, so no layer crosses a
lane from west to east. The nets ``net14869``, ``net14873`` and ``net14840``
took the same way.

A new top stage, flow/vxe_top/long_nets.tcl, runs between the routed repair
and the final stages (``make top-long``, and in the top's ECO as well):

* on the extraction of the repaired top, the driver of every net with a pin
  within 20% of the slew limit is stepped up to the next drive of its own
  kind and Vt, for at most eight passes; no cell is added;
* the driver of every register clock pin over 64 ps at SS is stepped up the
  same way (sign-off's bound is 60 ps at TT, and the pin over read 68.2 ps at
  SS, 1.13 times as much); the tree's own buffers are left as they are, since
  a first try that stepped up the driver of every clock pin over that bound
  grew 27 of the tree's trunk and balance buffers besides that leaf, and was
  stopped before its route (two earlier tries stopped on errors of the
  script: a net looked up by its timing name, and a supply pin taken for a
  signal pin in a strip);
* the strips between the lanes and the die's edge, which hold no cell and no
  signal pin, are blocked on M1 to M6 for the route that follows, and the
  blockages are taken out after detailed routing;
* the grown cells are legalized with every other cell locked, and the top is
  routed again from a full global route, as in the repair stage.

On R12's repaired database (R13) it read::

    Long nets before: setup 37.1 ps, hold 2.3 ps, slew violations 26, capacitance violations 0
    Long nets data pass 1: 60 pins in the report, 36 drivers stepped up
    ...
    Long nets data pass 8: 20 pins in the report, 18 drivers stepped up
    Long nets: data not mended: wire9292/A (driver wire13628 BUFx24_ASAP7_75t_R at its largest drive)
    Long nets: data not mended: wire9135/A (driver wire13619 BUFx24_ASAP7_75t_R at its largest drive)
    Long nets clock pass 1: 1 pins in the report, 1 drivers stepped up
    Long nets sized, on the old wires: setup 37.1 ps, hold 2.3 ps, slew violations 12, capacitance violations 0
    Long nets: 12 strips beside the lanes blocked on M1 to M6

On the old wires sizing alone left 12 pins over the limit, since those wires
are resistive, not heavily loaded; the new route decides. Its global route
had no overflow and a total length within 0.1% of the repair's (441,673 um
against 441,610 um), with M7 at 0.10% of its tracks.

Its detailed route (twelve threads, the lane's ECO route beside it) came down
from 10,631 markers to 5 by the fifth iteration and kept those 5 to the end
of its 64 iterations. All five lie against the strips' blockages, where pins
at the channels' mouths meet them (``scan_out[23]`` and ``scan_in[28]`` on
M2 to M4 at the south edge, ``rec_tdata[102]`` on M6 at the east edge)::

    violation type: Short
        srcs: obstruction: ... net:scan_out[23]
        bbox = (247.5310, 0.0360) - (247.5360, 0.0540) on Layer M2

The blockages are taken out after the route, so no wire of another net is
involved; whether the layout holds the kit's rules there is sign-off's to
say. Extracted again, in the flow's mode::

    Long nets after: setup 33.1 ps, hold -2.9 ps, slew violations 15, capacitance violations 0
    Long nets: 37 drivers resized, 5_5_long_nets.odb handed on

So the stage brought the slew misses from 26 to 15 and no further, and cost
4 ps of setup and 5 ps of hold in the flow's mode: the nets that the strips
carried found other long ways, and a larger driver does not mend a
resistive wire.

Sign-off of R13 (S12) and the decision
--------------------------------------

S12 ran the same checks as S10 on R13's final database::

    fail slew/func/SS: 15 pins over; worst wire14886/A 0.4229 ns (at most 0.25), wire14874/A 0.4143 ns (at most 0.25)
    fail hold/func/FF: -0.002891 ns (at least 0), u_cfg_core/response_rdata[4]$_DFFE_PP_/QN to u_cfg_slave/cfg_rdata[4]$_DFFE_PP_/D; 1 of 15619 endpoints miss
    fail slew/func/TT: 75.382 ps (at most 60), u_station3/point_data_out[78]$_DFF_P_/CLK; 3 of 7088 pins over

Routing, grid, IR, power and placement passed, so the five markers against
the strips' blockages left nothing in the layout. But the new route moved the
gated clock leaf that the stage had stepped up from 60.3 to 75.4 ps and
brought back a hold miss of 2.9 ps at FF, so R13 is worse than R12 on two
checks and better on one.

An own reading of R13's database (scratch script, not committed) showed
why the slew misses stayed: ``net14881`` still has 119.7 um of M2 and
110.8 um of M3, and its M2 runs at y = 3.82 um, from x = 132.2 to 242.3 um,
inside ``u_lane1``'s outline (y from 2.16 um) and not in the blocked strip
below it. The lane's abstract leaves its own 2.16 um edge ring open on M2 and
M3 (its blockages start at its core), and the top routes through that ring.
So the cause is not the die's edge strip but the lane's edge ring, and a net
between channel repeaters in one row of lanes has no path over a lane but
that ring: M7, the only signal layer above the lanes, runs north to south.

The frozen top stays R12: the make chain does not run the long-nets stage
(flow/vxe_top/long_nets.tcl is kept, out of the chain, as the record of this
attempt), and R12's final database was rebuilt from its repaired database by
``make top-final``. With R8 and R10 this is the third well-founded attempt
at the top's slew limit; the miss stays in signoff/pending with R12's figure
and its cause. What would mend it, for a later round: the long nets planned
along the spine and channels with their repeaters there (the repair places
them on the straight line between the ends), and the lane's abstract blocked
out to its edge on M1 to M6, which changes the top's floorplan and rebuilds
it.

Flat timing and scan ports on R11 and R12
-----------------------------------------

tests/flat_timing.sh on the sign-off outputs of S9 (lane R11) and S11 (top
R12) passed::

    FLAT func slow max worst 43.5 ps total 0.0 ps failing 0
    FLAT func fast min worst 2.3 ps total 0.0 ps failing 0
    FLAT shift slow max worst 4253.2 ps total 0.0 ps failing 0
    FLAT shift fast min worst 2.3 ps total 0.0 ps failing 0
    flat_timing: PASS

Flat setup at SS keeps 43.5 ps, above the 40 ps kept for the kit update (the
lane alone keeps 151.2 ps and the top alone 63.9 ps). Flat hold at FF is
2.3 ps, the same endpoint as the top's own. tests/scan_ports.sh on R12 passed
(36 scan inputs reach only SI pins or lane scan inputs; 36 scan outputs come
only from chain ends or lane scan outputs), and its fault case found both
planted faults and nothing else.

The lane's ECO route (E2)
-------------------------

E2's detailed route (six threads, beside the top's routes) went 15,488,
2,461, 1,642, 122, 42, 31, 14, 7 and 7 markers in its first nine iterations
and finished in its stubborn-tile iterations (``ECO route: 5_eco_routed.odb
written``). Its routed repair then read, in the flow's mode with the updated
kit::

    Repair before: setup 29.6 ps, hold -1.7 ps, slew violations 0, capacitance violations 0
    Repair round 1: 1 cells new, moved or resized, 2 nets without wires

and was routing the lane again in full for that one cell at the end of the
round. The final stages, views, the ECO's sign-off and the top's ECO have
not run. tests/scan_shift.sh on R12 passed all 36 chains (the longest 2,324
flops).
