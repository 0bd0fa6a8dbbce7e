# Clarence-VXE

Clarence-VXE is the voxel encoder of the lidar SoC. It takes the sensor's
points two per beat on a 128-bit AXI4-Stream, sorts them by voxel in eight
identical lanes (each with four 256x64 SRAMs), averages each voxel, runs a
small INT8 linear layer on every point and sends one 256-bit record per
occupied voxel to the NPU. A 32-bit AXI4-Lite port loads the weights and the
voxel grid. The block is implemented on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts: the lane is hardened once and placed eight times under
the top.

![routed top](runs/vxe_top_routed.png)

## Targets and figures

The frozen design is the lane R11 and the top R12 on the installed kit; the
ECO design is the same after the kit update (banned cells, +10% and +6% wire
capacitance), re-closed by `make lane-eco` (E3) and `make top-eco` (E5: E4's
swap, route and routed repair, then the mend stage).
Each figure names the sign-off run or script that gave it; runs are listed
in [runs/runs.rst](runs/runs.rst) with the commit of their flow. Lane
figures: R11 (flow of commit 6b3fa33), sign-off S9; E3 (swap and route of
commit cd962a3, repair of b9c77e0), sign-off S13 on commit 0bf8dce. Top
figures: R12 (flow of commit 6e8ac2c, repaired and finished on 5e13f8e),
sign-off S11; E5 (swap and route of commit b9c77e0, repair of cf00f04, mend
of 16ac29b, whose comments a2b5609 corrected), sign-off S15p (`--only`) and
S15 (whole, with `--record`), on commit a2b5609; E9 (E4 with the mend of
e34c20b and the patch stage of 1687a0e), sign-off S18p (`--only`) on
1687a0e.

| target | specification | frozen design | ECO design |
|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS at each level | lane PASS (S9); top FAIL on slew and one clock pin (S11) | lane PASS (S13); top: E5 FAIL on slew alone (S15, whole); E9 fails hold by 4.8 ps with slew, routing and clocks passing (S18p, `--only`; whole run not made) |
| setup at SS, 1.0 GHz | no negative slack; 40 ps kept at closure for the ECO | lane +151.2 ps; top +63.9 ps; flat +43.5 ps | lane +141.9 ps; top +67.0 ps on E5 (S15p), +63.5 ps on E9 (S18p); flat +45.3 ps (tests/flat_timing.sh on S13 and S15) |
| hold at FF and SS | no negative slack | lane +3.2 ps; top +2.3 ps at FF in both modes; flat +2.3 ps | lane +1.85 ps at FF in both modes; top +3.6 ps on E5 (S15p); E9 -4.8 ps at FF on 3 lane 2 inputs in both modes (S18p, missed); flat +1.8 ps at FF in both modes |
| slew, capacitance, fanout | within the limits at SS | lane met; top: capacitance and fanout met, 26 slew pins over, worst 546 ps (missed, in pending) | lane met (worst slew 207.8 ps); top: E9 met, worst slew 223 ps (S18p); E5 had 5 pins over, worst 316 ps (S15) |
| clock slew | at most 60 ps | lane met; top 60.3 ps at TT on one pin (missed, in pending) | lane 47.9 ps; top 29.7 ps at TT on E5 (S15p; 70.3 ps in S14 before the mend), 30.1 ps on E9 (S18p) |
| clock skew at port registers | at most 50 ps | lane 36.8 ps; top 16.9 ps at SS (33.4 ps at FF) | lane 14.2 ps at SS; top 17.6 ps at SS (28.9 ps at FF) (S15p) |
| static IR drop | 0.75% in the lane, 2.25% in the top | lane 0.347%; top VDD 1.59%, VSS 1.48% | lane 0.353%; top VDD 1.60%, VSS 1.49% (S15) |
| routing, DRC and LVS | no marker | both levels: 0 router markers, DRC and LVS pass | lane: 0 markers, DRC and LVS pass; top: E5 routing check passes (0 markers; 44 in S14 before the mend), DRC passes, LVS passes (S15); E9 routing passes (S18p), DRC and LVS not run on E9 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | met (the top's M7 carries 276 um of 387,310 um) | lane met; top: no net above M7 (S15's routing check) |
| die area | lane at most 14,011 um2, top at most 135,840 um2 | lane 13,959 um2, top 135,377 um2 | unchanged (outline kept by the ECO's frozen check) |
| cells | lane at most 52,000, top at most 24,000 (synthesis) | synthesis: lane 38,413, top 21,136; placed: lane 42,944, top 30,606 | synthesis on the updated kit: lane 38,357, top not counted; placed: lane 43,653, top 31,183 (make measure-top-eco on E5) |
| banned cells (ECO) | none instantiated | lane 5,011, top 5,833 (the ECO's start) | 0 at both levels (tests/eco_targets.sh on E3 and E5) |
| cells changed beyond the replacements (ECO) | at most 5% of a lane's standard cells | - | lane 5 (0.01%); top 366 (1.20%, reported) (tests/eco_targets.sh on E5) |
| SLVT share | at most 25% at each level | lane 18.2%, top 17.1% (make measure on R9, R10) | lane 18.2% (make measure-lane-eco on E3); top 17.6% (make measure-top-eco on E5) |
| tile time | at most 11,000 cycles | 9,810 cycles at one column (S9) | 9,810 (S13) |
| power | (recorded) | lane 37.8 mW (23.3 mW in its SRAMs); top 307.7 mW with its lanes | lane 37.97 mW; top 308.9 mW (S15) |
| bench, mutants, coverage | self-checking against the model | 12 runs pass on RTL and netlists; mutants 93.3% and 100% of control; 100% of lines, 99.6% of branches | pass on the ECO netlists (S13 for the lane, S15 for the top) |
| scan shift | every chain flushes | lane 4 chains on R11; top 36 chains on R12 (the longest 2,324) | lane 4 chains on E3; top 36 chains on E5 |
| scan port reach | scan inputs reach only SI pins, outputs only from chain ends | pass at both levels, fault cases found | pass on E3 and E5 |
| four-state | no control output unknown after reset | pass (tests/four_state.sh, RTL) | RTL unchanged by the ECO |
| flat timing | met at SS and FF in both modes | met on R11 and R12 | met on E3 and E5 (tests/flat_timing.sh on S13 and S15: func setup +45.3 ps, hold +1.8 ps at FF in both modes) |

## Status

The design is not signed off. The lane signs off frozen (S9) and after the
kit-update ECO (S13). The frozen top R12 passes every check of its sign-off
run S11 but two: 26 pins over the 250 ps slew limit at SS and one register
clock pin at 60.3 ps against 60 ps, both in signoff/pending with their cause
after three well-founded attempts (runs/closure-4.rst).

The top's ECO database in the build is now E9 (runs/eco-3.rst): E4 through
the mend of commit e34c20b and the patch stage of commit 1687a0e. Its
partial sign-off S18p passes slew (worst 223 ps), routing (no marker) and
clocks, with setup +63.5 ps, and fails hold at FF by 4.8 ps on three inputs
of lane 2 in both modes (the station's register clocked 23 ps after the
lane's clock pin; E7's mend had left this class at +0.8 ps). The whole
sign-off of E9 was not run. The figures of the rest of the ECO column are
E5's, whose story follows.

The top's ECO was E5: E4 (5,833 banned cells swapped, none left; synthesized
again on the updated kit; routed again; three sessions of the changed-net
routed repair) and then the new mend stage (flow/mend_routed.tcl,
runs/eco-2.rst). E4's whole sign-off S14 had failed on slew (7 pins), clock
slew (70.3 ps on 3 pins) and 44 routing-rule markers. Their causes, found on
E4's database: the repair sizes its last repeaters before their wires exist,
and those drive 120 um channel-to-channel nets through the lanes' edge ring
on M2 and M3; one clock leaf spans 93 um; and the repair's held nets enter
the router as special wires, against which it applies fewer rules, so every
net routed beside one can break corner spacing or end of line unseen (shown
by the router's own full rule check, which found all of sign-off's pairs,
and by routing the named nets again, which moved the markers to their next
held neighbour). The mend copies the clock leaf's buffer for its far
registers, adds a repeater on each net over the slew limit, routes every
signal net again and checks the result with the router's full rule check
(9 markers on 2 nets, then 0). S15, the whole sign-off of E5 with
`--record`: SIGNOFF FAIL on electrical alone (31 checks pass, among them
LVS, DRC, equivalence, IR drop VDD 1.60% and VSS 1.49%, bench, mutants
and faults; a pending row for slew was written while it ran). Clock slew,
routing and DRC now pass (clock slew 29.7 ps at TT); slew still failed on
5 pins at SS (worst 316 ps), since the mend's repeater can stand only in a
channel (the half-way point of these nets lies over a lane), where it acts
as a stronger driver; that row went to signoff/pending after three
attempts (the repair's sessions, a driver stepped up to BUFx24, the
repeater) and left it when E9 met slew (S18p, below). Scratch tries at moving these nets to
lower resistance (X8: a region adjustment over the lanes in an incremental
global route, and a wide-wire rule; X9: the adjustment in a full global
route) moved none of them to M7, so they gave no figure: the nets keep to
the strip between the die's edge and the lanes.
Flat timing of the ECO design was met on E5 (tests/flat_timing.sh on S13 and S15: setup +45.3 ps at SS, hold +1.8 ps at FF in both modes); it was not run on E9.

The third ECO round (runs/eco-3.rst) moved the long nets to upper layers in
the mend. The top's only horizontal path from one channel to the next below
the south row of lanes is a 4.3 um strip between the die's edge and the
lanes' obstruction, open on M2, M4 and M6; the router took M2. Typed as clock
nets for the mend's global route, they take the clock layers (E6: every
moved net on M4, 316 ps down to 248 ps at the worst far end; but two nets
left in place coupled with the moved ones and went over, S16p). With M4
closed in the strips the long nets run on M6, and long nets from weak
drivers get a BUFx6f repeater (E7: one pin over, at 282 ps, a repeater that
the legalizer had put at its loads; routing failed on 8 markers in one spot
of station 0, S17p). E8 set each repeater at its driver but left the
strong-driven long nets in place, which then ran on M2 in the strips
(12 flow slew violations) and ended with 5 markers on one net's via stack,
the same in each of its last four checks; routing the spot's nets again
(X12) spread them, while one metal rectangle over the stack cleared them
(X13), which a new scripted stage after the mend now does
(flow/patch_notches.tcl). E9 (E8's repeaters with E7's choice of nets)
ended with no slew violation and no marker, and the hold miss above.
Markers between two nets that the mend's last checks might leave (E7: 8 in
one spot of station 0) are not fixed by any method tried so far; E9 had
none after its second check.

The frozen top R12 keeps its slew and clock-slew misses: the same mend
(clock leaf split, long nets on upper layers) is meant for it, but was not
run on it this round (X7, on its first version, was stopped by the
machine's memory).

The hand-off views of the ECO design build by `make handoff-eco`
(manifest on commit a2b5609).

Not done: `make signoff` from a clean checkout (a full build takes longer
than one working session on this machine: the lane's detailed route alone
took 2 h 40 min in R11, the swapped lane's over four hours in E2); the
release. The hand-off views of the frozen design build by `make
handoff-frozen` (manifest on commit 0bf8dce).

Weaknesses: the lane's route did not repeat R9's convergence in its ordinary
iterations; the lanes' scan chains are stitched by location alone; the
lane-to-station hold class came back on R9's views without a traced cause.
The specification's SRAM power limit adds 3 mW to each macro's Liberty power (about 5.8 mW a
macro), more severe than the requirement's 3 mW, so meeting it meets the
requirement. Mutant survivors are listed in runs/bench.rst. The frozen
stages' stamps in the build folder were carried over by hand when the
repair script gained its changed-net mode (their commands did not change;
runs/eco.rst), and the top ECO's mend stamp when the mend script's comments
were corrected (runs/eco-2.rst). The mend's repeaters stand beside their
drivers, not half way (insert_buffer ignores its location, and the half-way
points lie over lanes), and its legalizing code repeats the routed
repair's.

RTL freeze: the RTL is frozen at commit 12eed96, the last commit that changed
`rtl/`; the ECO changed no RTL.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in three lines side by side: sign-off's lock, design, bench and coverage checks, the column script, the four-state simulation and the kit-update script's test; the lane flow through global placement with its early sign-off run, the scan input reach and the floorplan and scan check; the top's synthesis with its early sign-off run (each script with its fault case). The mutant check runs in the whole sign-off runs (`make signoff`), not here. 994 s from an empty build on a clean clone (.ci/run with an empty HOME, at the lowest priority beside two runs of the top) |
| `make -k -j2 signoff` | both levels from a clean checkout to GDS, frozen and after the kit-update ECO, the whole sign-off of each of the four configurations, the scan shift and scan port scripts (each with its fault case), the ECO's own targets (with their fault cases), four-state and flat timing of both designs; -k runs every check whatever an earlier one finds, except that flat timing needs both sign-off runs of its design to finish, since it reads their netlists and extraction. `make signoff-frozen` and `make signoff-eco` run one design's part; `SIGNOFF_ARGS=--record` or `--release` is passed to every sign-off run |
| `make lane-repair`, `make top-repair` | repair of slew, setup and hold on the routed database with its extraction, then routing again (part of the chain) |
| `make lane-final`, `make lane-abstract` | the lane to GDS; its hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS), on which the top is built |
| `make top-finish`, `make top-final` | the top to its final database; its GDS with the lanes' |
| `make measure`, `make bumps`, `make pictures` | own figures on the routed databases; the top's bump feed points; layout pictures |
| `make lane-report`, `make top-report` | placed figures: cells by unit, outline, utilization, Vt shares, slack |
| `make kit` | the kit update applied to copies of the installed ASAP7 Liberty, layer RC and extraction rules, in `build/kit` |
| `make lane-eco`, `make top-eco` | the kit-update ECO on the frozen databases: banned-cell swap, the level placed and routed again, routed repair of the changed nets, at the top the mend (clock leaf split, repeaters, every net routed again, the router's full rule check), final views, and the frozen RTL synthesized again on the updated kit |
| `make measure-eco` (`measure-lane-eco`, `measure-top-eco`) | the own figures of `make measure` on the ECO databases |
| `make handoff` (`handoff-frozen`, `handoff-eco`) | hand-off views of the frozen and ECO designs with a manifest, in `build/handoff` |
| `tests/columns.sh`, `tests/four_state.sh`, `tests/scan_shift.sh`, `tests/scan_ports.sh`, `tests/flat_timing.sh`, `tests/kit_update.sh`, `tests/eco_targets.sh` | the project's own checks |
| `HOLD_ODB=... openroad -exit -no_init flow/hold_classes.tcl` | the top's hold buffers counted by path class |

Builds go to `build/`, which can be a link to a cache folder. A stage is rerun
when the content of its inputs changes.

Tools the project needs, as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(with its built-in slang front end), Verilator, Icarus Verilog, KLayout and
Python 3. The ASAP7 kit comes from the flow's platform folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, the reference model and the SRAM simulation model |
| `tests/` | the project's own test scripts; `tests/cases/` holds inputs the project writes |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configuration and the Tcl hooks of each level |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, pictures and report excerpts |
