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

The frozen design is the lane R11 and the top R15 on the installed kit; the
ECO design is the same after the kit update (banned cells, +10% and +6% wire
capacitance), re-closed by `make lane-eco` (E3) and `make top-eco` (E11).
Each figure names the sign-off run or script that gave it; runs are listed
in [runs/runs.rst](runs/runs.rst) with the commit of their flow. Lane
figures: R11 (flow of commit 6b3fa33), sign-off S9; E3 (swap and route of
commit cd962a3, repair of b9c77e0), sign-off S13 on commit 0bf8dce. Top
figures: R15 (R12's flow of commit 6e8ac2c through its routed repair, then
the mend, fix-up and patch stages of commit bdeef16), sign-off S23; E11
(E4's swap, route and repair, the mend of e34c20b, then the fix-up and
patch stages of bdeef16), sign-off S24. S23 and S24 are whole runs with
`--record`, on commit 66fb96e with the pending list emptied.

| target | specification | frozen design | ECO design |
|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS at each level | lane PASS (S9); top PASS (S23) | lane PASS (S13); top PASS (S24) |
| setup at SS, 1.0 GHz | no negative slack; 40 ps kept at closure for the ECO | lane +151.2 ps; top +63.1 ps; flat +41.6 ps | lane +141.9 ps; top +63.5 ps; flat +38.1 ps |
| hold at FF and SS | no negative slack | lane +3.2 ps; top +5.5 ps at FF (func), +7.4 ps (shift); flat +3.8 ps at FF in both modes, flat hold at SS not read | lane +1.85 ps at FF in both modes; top +5.8 ps at FF in both modes; flat +1.8 ps at FF in both modes, flat hold at SS not read |
| slew, capacitance, fanout | within the limits at SS | lane met; top met, worst slew 238 ps (S23) | lane met (worst slew 207.8 ps); top met, worst slew 223 ps (S24) |
| clock slew | at most 60 ps | lane met; top 28.8 ps at TT (S23) | lane 47.9 ps; top 30.2 ps at TT (S24) |
| clock skew at port registers | at most 50 ps | lane 36.8 ps; top 19.1 ps at SS (19.8 ps at FF) | lane 14.2 ps at SS; top 20.3 ps at SS (22.0 ps at FF) |
| static IR drop | 0.75% in the lane, 2.25% in the top | lane 0.347%; top VDD 1.59%, VSS 1.48% (S23) | lane 0.353%; top VDD 1.60%, VSS 1.49% (S24) |
| routing, DRC and LVS | no marker | both levels: 0 router markers, DRC and LVS pass (S9, S23) | both levels: 0 markers, DRC and LVS pass (S13, S24) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | met (sign-off's routing check, S9 and S23) | met (S13, S24) |
| die area | lane at most 14,011 um2, top at most 135,840 um2 | lane 13,959 um2, top 135,377 um2 | unchanged (outline kept by the ECO's frozen check; S24) |
| cells | lane at most 52,000, top at most 24,000 (synthesis) | synthesis: lane 38,413, top 21,136; placed: lane 42,944, top 30,595 (make measure on R15) | synthesis on the updated kit: lane 38,357, top 21,438 (S24); placed: lane 43,653, top 31,211 (make measure-top-eco on E11) |
| banned cells (ECO) | none instantiated | lane 5,011, top 5,833 (the ECO's start) | 0 at both levels (tests/eco_targets.sh on E3 and E11) |
| cells changed beyond the replacements (ECO) | at most 5% of a lane's standard cells | - | lane 5 (0.01%); top 394 (1.29%, reported) (tests/eco_targets.sh on E3 and on E11 against its start, R12) |
| SLVT share | at most 25% at each level | lane 18.2% on RL3's final database, 20.7% at its global placement (tests/slvt_share.sh, commit b0bb62b); top 15.3% on X17, the current flow's routed top before its repair, not yet on a final top | not checked (printed by make measure-eco: lane 18.2% on E3, top 17.6% on E11) |
| tile time | at most 11,000 cycles | 9,810 cycles at one column (S9, S23) | 9,810 (S13, S24) |
| power | (recorded) | lane 37.8 mW (23.3 mW in its SRAMs); top 307.7 mW with its lanes (S23) | lane 37.97 mW; top 308.9 mW (S24) |
| bench, mutants, coverage | self-checking against the model | pass on RTL and netlists (S9, S23); mutants 93.3% and 100% of control; 100% of lines, 99.6% of branches | pass on the ECO netlists (S13, S24) |
| scan shift | every chain flushes | lane 4 chains on R11; top 36 chains on R15 (tests/scan_shift.sh) | lane 4 chains on E3; top 36 chains on E11 |
| scan port reach | scan inputs reach only SI pins, outputs only from chain ends | pass at both levels (R11, R15), fault cases found | pass on E3 and E11 |
| four-state | no control output unknown after reset | pass (tests/four_state.sh, RTL; its fault case in S23) | RTL unchanged by the ECO; the fault case passes in S24 |
| flat timing | met at SS and FF in both modes | setup at SS and hold at FF met on R11 and R15 (tests/flat_timing.sh on S9 and S23); hold at SS and setup at FF not read on a final database (X17, the current flow's routed top before its repair, commit 1f48a4b: hold +15.2 ps at SS, setup +226.4 ps at FF) | setup at SS and hold at FF met on E3 and E11 (S13 and S24); hold at SS and setup at FF not read |

## Status

Closed: both levels sign off in both configurations in whole sign-off
runs, the lane frozen (R11, S9) and after the kit-update ECO (E3, S13), the
top frozen (R15, S23) and after the ECO (E11, S24), each SIGNOFF PASS, with
the signoff/pending list empty. R15 and E11 were built on the top's flow
before commit 217d743, in build folders that earlier stops had carried
over, with hand steps recorded in runs/eco-4.rst; those databases are gone
from this machine.

Open, so the design is not signed off in full:

* Flat hold at SS and flat setup at FF. Until commit b0bb62b flat timing
  read only setup at SS and hold at FF (met on R15 and E11), so flat hold
  at SS was never read. The lane views understate their inputs' hold by
  16 to 20 ps at SS and 9 to 11 ps at FF (RL3, `make lane-view-gap`;
  runs/slow-hold.rst), and the top's fix-up stage had allowed 10 ps. Since
  commit 90e2078 it reads hold at the lanes' clock pins with 29 ps of
  uncertainty, the constraints' 8 ps and the slow corner's gap, at both
  corners. On the clean-checkout run's routed top before its repair
  (X17, a scratch extraction, an estimate) flat hold at SS was +15.2 ps,
  and at least +69.2 ps at the lanes' inputs, where the fast corner binds.
  No top has been built through the fix-up with it, so the final SS figure
  is not known.
* The SLVT share. tests/slvt_share.sh checks it since b0bb62b, with a fault
  case: the lane's final database in RL3 reads 18.2% (PASS, 7,818 of
  42,943 cells), and the run's routed top before its repair (X17) 15.3%
  (5,151 of 33,589). No final top and no ECO database has been checked.
* The release. `make signoff` from a clean checkout has never run to its
  end. A full build takes longer than a working session here (the lane's
  route 1 h 42 min in RL3 and over 3 h in RL2, the swapped lane's over 4 h,
  the top's routed repair about 4 h, then the ECO top), a stop ends every
  run, and the last three stops' machines came without the earlier build
  folders. No top on the current flow (after 217d743 and 7b43c8f) has been
  routed through its repair or signed off.
* `make handoff-eco` has not been built for E11.

Weaknesses: the lane views leave the constraints' derates out of their
arcs (above), so sign-off's top check alone can pass a hold miss at the
lanes' inputs, and flat timing is the check that counts there
(doc/integration.rst). The fix-up's margin is one figure for both corners,
since a clock uncertainty takes no corner, so the fast corner gets about
9 ps more than it needs. The detailed router does not repeat a layout
exactly on the same inputs and threads (RL1 against R11, RL3 against RL2),
so a rebuilt lane's views differ slightly. The router's full check of the
top takes 22 GB, so two top stages and a lane's route cannot run side by
side on this machine. The lane's route holds for up to two hours on one
spot among `u_linear`'s word-clock nets (RL2); the lanes' scan chains are
stitched by location alone; the lane-to-station hold class came back on
R9's views without a traced cause. The specification's SRAM power limit
adds 3 mW to each macro's Liberty power, more severe than the requirement's
3 mW. Mutant survivors are listed in runs/bench.rst. The mend's repeaters
stand beside their drivers, not half way, and the mend's, the routed
repair's and the fix-up's legalizing and routing code repeat one another
(flow/routed_eco.tcl holds what the fix-up and patch stages share). The
ECO's flat setup was +38.1 ps (E11), under the 40 ps kept at closure for
the frozen design (+41.6 ps).

RTL freeze: the RTL is frozen at commit 12eed96, the last commit that changed
`rtl/`; the ECO changed no RTL.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command, in three lines side by side: sign-off's lock, design, bench and coverage checks, the column script, the four-state simulation and the kit-update script's test; the lane flow through global placement with its early sign-off run, the scan input reach, the SLVT share and the floorplan and scan check; the top's synthesis with its early sign-off run (each script with its fault case). The mutant check runs in the whole sign-off runs (`make signoff`), not here. 994 s from an empty build on a clean clone (.ci/run with an empty HOME, at the lowest priority beside two runs of the top) |
| `make -k -j2 signoff` | both levels from a clean checkout to GDS, frozen and after the kit-update ECO, the whole sign-off of each of the four configurations, the scan shift and scan port scripts (each with its fault case), the ECO's own targets (with their fault cases), four-state, the SLVT share of each level and flat timing (setup and hold at SS and FF) of both designs, each with its fault case on the frozen design; -k runs every check whatever an earlier one finds, except that flat timing needs both sign-off runs of its design to finish, since it reads their netlists and extraction. `make signoff-frozen` and `make signoff-eco` run one design's part; `SIGNOFF_ARGS=--record` or `--release` is passed to every sign-off run |
| `make lane-repair`, `make top-repair` | repair of slew, setup and hold on the routed database with its extraction, then routing again (part of the chain) |
| `make lane-final`, `make lane-abstract` | the lane to GDS; its hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS), on which the top is built |
| `make top-finish`, `make top-final` | the top to its final database (after the routed repair, the mend, fix-up and patch stages of the ECO top); its GDS with the lanes' |
| `make measure`, `make bumps`, `make pictures` | own figures on the routed databases; the top's bump feed points; layout pictures |
| `make lane-report`, `make top-report` | placed figures: cells by unit, outline, utilization, Vt shares, slack |
| `make kit` | the kit update applied to copies of the installed ASAP7 Liberty, layer RC and extraction rules, in `build/kit` |
| `make lane-eco`, `make top-eco` | the kit-update ECO on the frozen databases: banned-cell swap, the level placed and routed again, routed repair of the changed nets, at the top the mend (clock leaf split, repeaters, every net routed again, the router's full rule check), the fix-up (drivers stepped up for slew, hold repaired, changed nets routed with the rest held) and the via-stack patch, final views, and the frozen RTL synthesized again on the updated kit |
| `make measure-eco` (`measure-lane-eco`, `measure-top-eco`) | the own figures of `make measure` on the ECO databases |
| `make handoff` (`handoff-frozen`, `handoff-eco`) | hand-off views of the frozen and ECO designs with a manifest, in `build/handoff` |
| `tests/columns.sh`, `tests/four_state.sh`, `tests/scan_shift.sh`, `tests/scan_ports.sh`, `tests/flat_timing.sh`, `tests/slvt_share.sh`, `tests/kit_update.sh`, `tests/eco_targets.sh` | the project's own checks |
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
