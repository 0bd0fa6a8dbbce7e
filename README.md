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
capacitance), re-closed by `make lane-eco` (E3) and `make top-eco` (E4).
Each figure names the sign-off run or script that gave it; runs are listed
in [runs/runs.rst](runs/runs.rst) with the commit of their flow. Lane
figures: R11 (flow of commit 6b3fa33), sign-off S9; E3 (swap and route of
commit cd962a3, repair of b9c77e0), sign-off S13 on commit 0bf8dce. Top
figures: R12 (flow of commit 6e8ac2c, repaired and finished on 5e13f8e),
sign-off S11; E4 (swap and route of commit b9c77e0, repair of cf00f04),
sign-off S14p (`--only`) and S14 (whole, FAIL).

| target | specification | frozen design | ECO design |
|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS at each level | lane PASS (S9); top FAIL on slew and one clock pin (S11) | lane PASS (S13); top FAIL on slew, clock slew and 44 routing and DRC markers (S14) |
| setup at SS, 1.0 GHz | no negative slack; 40 ps kept at closure for the ECO | lane +151.2 ps; top +63.9 ps; flat +43.5 ps | lane +141.9 ps; top met at every corner (S14p); flat not run |
| hold at FF and SS | no negative slack | lane +3.2 ps; top +2.3 ps at FF in both modes; flat +2.3 ps | lane +1.85 ps at FF in both modes; top met at every corner in both modes (S14p); flat not run |
| slew, capacitance, fanout | within the limits at SS | lane met; top: capacitance and fanout met, 26 slew pins over, worst 546 ps (missed, in pending) | lane met (worst slew 207.8 ps); top: 7 slew pins over at SS, worst 331 ps (S14p; missed) |
| clock slew | at most 60 ps | lane met; top 60.3 ps at TT on one pin (missed, in pending) | lane 47.9 ps; top 70.3 ps at TT on 3 pins (S14p; missed) |
| clock skew at port registers | at most 50 ps | lane 36.8 ps; top 16.9 ps at SS (33.4 ps at FF) | lane 14.2 ps at SS; top not run |
| static IR drop | 0.75% in the lane, 2.25% in the top | lane 0.347%; top VDD 1.59%, VSS 1.48% | lane 0.353%; top VDD 1.60%, VSS 1.49% (S14) |
| routing, DRC and LVS | no marker | both levels: 0 router markers, DRC and LVS pass | lane: 0 markers, DRC and LVS pass; top: 44 rule markers in the routing check (S14p; missed), DRC fails on the same places, LVS passes (S14) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | met (the top's M7 carries 276 um of 387,310 um) | lane met; top not run |
| die area | lane at most 14,011 um2, top at most 135,840 um2 | lane 13,959 um2, top 135,377 um2 | unchanged (outline kept by the ECO's frozen check) |
| cells | lane at most 52,000, top at most 24,000 (synthesis) | synthesis: lane 38,413, top 21,136; placed: lane 42,944, top 30,606 | synthesis on the updated kit: lane 38,357, top not counted; placed: lane 43,653, top not counted |
| banned cells (ECO) | none instantiated | lane 5,011, top 5,833 (the ECO's start) | 0 at both levels (tests/eco_targets.sh on E3 and E4) |
| cells changed beyond the replacements (ECO) | at most 5% of a lane's standard cells | - | lane 5 (0.01%); top 358 (1.17%, reported) (tests/eco_targets.sh) |
| SLVT share | at most 25% at each level | lane 18.2%, top 17.1% (make measure on R9, R10) | lane 18.2% (make measure-lane-eco on E3); top not run |
| tile time | at most 11,000 cycles | 9,810 cycles at one column (S9) | 9,810 (S13) |
| power | (recorded) | lane 37.8 mW (23.3 mW in its SRAMs); top 307.7 mW with its lanes | lane 37.97 mW; top 308.9 mW (S14) |
| bench, mutants, coverage | self-checking against the model | 12 runs pass on RTL and netlists; mutants 93.3% and 100% of control; 100% of lines, 99.6% of branches | pass on the ECO netlists (S13 for the lane; the top's not run) |
| scan shift | every chain flushes | lane 4 chains on R11; top 36 chains on R12 (the longest 2,324) | lane 4 chains on E3; top 36 chains on E4 |
| scan port reach | scan inputs reach only SI pins, outputs only from chain ends | pass at both levels, fault cases found | pass on E3 and E4 |
| four-state | no control output unknown after reset | pass (tests/four_state.sh, RTL) | RTL unchanged by the ECO |
| flat timing | met at SS and FF in both modes | met on R11 and R12 | not run (needs the top's ECO sign-off) |

## Status

The design is not signed off. The lane signs off frozen (S9) and after the
kit-update ECO (S13). The frozen top R12 passes every check of its sign-off
run S11 but two: 26 pins over the 250 ps slew limit at SS and one register
clock pin at 60.3 ps against 60 ps, both in signoff/pending with their cause
after three well-founded attempts (runs/closure-4.rst). The top's ECO (E4) is swapped (5,833 banned cells, none left), synthesized
again on the updated kit, routed again and repaired in three sessions of the
changed-net repair (each pass after the first in a session of its own, since
this OpenROAD build's detailed router rejects stored guides on a second call
in one session; commit cf00f04), and finished. Its first sign-off figures
(S14p, `--only`): setup and hold pass at every corner in both modes, ports,
pins and outline are kept; slew fails on 7 pins at SS (worst 331 ps,
against 26 pins and 546 ps on the frozen top), the same class of miss,
clock slew on 3 pins at 70.3 ps (the frozen top's slow leaf, now loaded
with the kit's extra capacitance), and the routing check on 44 rule
markers (corner spacing and end-of-line on M2 to M4 along the stations)
that the router's own passes did not report, most likely because it judges
wires against the held nets, which it takes as special wires, by fewer
rules (runs/eco.rst). The whole run S14 fails on those items alone (LVS,
equivalence, IR, bench, mutants and faults pass). Flat timing of the ECO
design, its hand-off views and the release have not run.

This round (runs/eco.rst) made the routed repair route only the nets of the
cells it changed, holding every other routed net in place: the lane ECO's
repair took about 8 minutes instead of a full route of the lane (over four
hours for E2); the top's ECO repair needed second passes, each run in a
session of its own. A scratch run
of that repair on the frozen top (X6) is the fourth attempt at the frozen
top's slew; its first pass kept 9 M2 shorts under held wires and stopped
where E4 did; started again on commit cf00f04, it was running at this
landing.

Not done: `make signoff` from a clean checkout (a full build takes longer
than one working session on this machine: the lane's detailed route alone
took 2 h 40 min in R11, the swapped lane's over four hours in E2); the
release. The hand-off views of the frozen design build by `make
handoff-frozen` (manifest on commit 0bf8dce); those of the ECO design wait on the top's ECO.

Weaknesses: the lane's route did not repeat R9's convergence in its ordinary
iterations; the lanes' scan chains are stitched by location alone; the
lane-to-station hold class came back on R9's views without a traced cause.
The specification's SRAM power limit adds 3 mW to each macro's Liberty power (about 5.8 mW a
macro), more severe than the requirement's 3 mW, so meeting it meets the
requirement. Mutant survivors are listed in runs/bench.rst. The frozen
stages' stamps in the build folder were carried over by hand when the
repair script gained its changed-net mode (their commands did not change;
runs/eco.rst).

RTL freeze: the RTL is frozen at commit 12eed96, the last commit that changed
`rtl/`; the ECO changed no RTL.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the column script, the four-state simulation, the lane flow through global placement with its gates, the early sign-off runs of both levels, the scan input reach, the floorplan and scan check and the kit-update script's test (each with its fault case); about 15 to 21 minutes from an empty build |
| `make -k -j2 signoff` | both levels from a clean checkout to GDS, frozen and after the kit-update ECO, the whole sign-off of each of the four configurations, the scan shift and scan port scripts (each with its fault case), the ECO's own targets (with their fault cases), four-state and flat timing of both designs; -k runs every check whatever an earlier one finds, except that flat timing needs both sign-off runs of its design to finish, since it reads their netlists and extraction. `make signoff-frozen` and `make signoff-eco` run one design's part; `SIGNOFF_ARGS=--record` or `--release` is passed to every sign-off run |
| `make lane-repair`, `make top-repair` | repair of slew, setup and hold on the routed database with its extraction, then routing again (part of the chain) |
| `make lane-final`, `make lane-abstract` | the lane to GDS; its hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS), on which the top is built |
| `make top-finish`, `make top-final` | the top to its final database; its GDS with the lanes' |
| `make measure`, `make bumps`, `make pictures` | own figures on the routed databases; the top's bump feed points; layout pictures |
| `make lane-report`, `make top-report` | placed figures: cells by unit, outline, utilization, Vt shares, slack |
| `make kit` | the kit update applied to copies of the installed ASAP7 Liberty, layer RC and extraction rules, in `build/kit` |
| `make lane-eco`, `make top-eco` | the kit-update ECO on the frozen databases: banned-cell swap, the level placed and routed again, routed repair of the changed nets, final views, and the frozen RTL synthesized again on the updated kit (the lane signed off; the top's repair stops in its second routing pass) |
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
