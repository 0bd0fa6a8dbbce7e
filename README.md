# Clarence-VXE

Clarence-VXE is the voxel encoder of the lidar SoC. It takes the sensor's
points two per beat on a 128-bit AXI4-Stream, sorts them by voxel in eight
identical lanes (each with four 256x64 SRAMs), averages each voxel, runs a
small INT8 linear layer on every point and sends one 256-bit record per
occupied voxel to the NPU. A 32-bit AXI4-Lite port loads the weights and the
voxel grid. The block is implemented on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts: the lane is hardened once and placed eight times under
the top.

![routed top R20](runs/vxe_top_routed.png)

## Targets and figures

The frozen design on the current flow is the lane RL3 and the top R20, both
from one clean-checkout run on the installed kit. Both pass their own
sign-off runs (RL3's, and S28 for R20), and flat timing across both levels
meets setup and hold at SS and at FF in both modes, so the frozen design is
signed off. The ECO design is the frozen one after the kit update
(banned cells, +10% and +6% wire capacitance), re-closed by `make lane-eco`
and `make top-eco`. It was last built whole as E3 and E11 on R11 and R12;
on RL3 and R20 only the ECO top's swap and route (E13) are done, so it is
not signed off on the current flow. Runs are listed in
[runs/runs.rst](runs/runs.rst) with the commit of their flow, and each
figure names the run that gave it. RL3 ran on commit 1f48a4b's flow and was
signed off by its own whole run with `--record`, and again, passing, on
its final database as rewritten on commit e2b8367. R20 is R17's run on
commit 0c8ea6e's flow from its floorplan through its mend, then the fix-up,
shift, patch and final stages of commit fd84597, and S28 is its whole
sign-off run on that commit with `--record`. E3 and E11 are gone from this
machine; their figures stand as recorded (S13, S24).

| target | specification | frozen design | ECO design |
|---|---|---|---|
| verdict of `signoff run` | SIGNOFF PASS at each level | lane PASS (RL3); top PASS (R20, S28) | lane PASS (E3, S13); top PASS (E11, S24), not rebuilt on RL3 and R20 |
| setup at SS, 1.0 GHz | no negative slack; 40 ps kept at closure for the ECO | lane +152.9 ps (RL3); top +53.2 ps, flat +53.2 ps (R20, S28) | lane +141.9 ps; top +63.5 ps; flat +38.1 ps (E3, E11) |
| hold at FF and SS | no negative slack | lane +3.7 ps (RL3); top +5.1 ps at FF (+4.5 ps in the shift mode) and +15.3 ps at SS (S28); flat +4.3 ps at FF and +15.3 ps at SS in both modes (R20, commit fd84597) | lane +1.85 ps at FF; top +5.8 ps at FF; flat +1.8 ps at FF (E3, E11), flat hold at SS not read |
| slew, capacitance, fanout | within the limits at SS | lane met (RL3); top met, worst slew 216.5 ps at SS (S28) | lane met (worst slew 207.8 ps); top met, worst slew 223 ps (S24) |
| clock slew, port-register skew | clock slew at most 60 ps, skew at most 50 ps | lane 47.5 ps and 12.1 ps at SS (RL3); top 50.0 ps and 27.0 ps at SS (S28) | lane 47.9 ps and 14.2 ps; top 30.2 ps and 20.3 ps (S24) |
| static IR drop | 0.75% in the lane, 2.25% in the top | lane 0.347% (RL3); top VDD 1.59%, VSS 1.48% (S28) | lane 0.353%; top VDD 1.60%, VSS 1.49% (S24) |
| routing, DRC and LVS | no marker | lane 0 markers, DRC and LVS pass (RL3); top 0 markers, DRC and LVS pass (S28) | both levels: 0 markers, DRC and LVS pass (S13, S24) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | met (RL3, S28) | met (S13, S24) |
| die area | lane at most 14,011 um2, top at most 135,840 um2 | lane 13,959 um2 (RL3), top 135,377 um2 | unchanged (outline kept by the ECO's frozen check; S24) |
| cells | lane at most 52,000, top at most 24,000 (synthesis) | synthesis: lane 38,413 (RL3), top 21,136 (S28); placed: top 33,626 on R20 (tests/slvt_share.sh's count) | synthesis on the updated kit: lane 38,357, top 21,438 (S24) |
| banned cells (ECO) | none instantiated | lane 5,011, top 5,833 (the ECO's start, R11 and R12) | 0 at both levels (tests/eco_targets.sh on E3 and E11) |
| cells changed beyond the replacements (ECO) | at most 5% of a lane's standard cells | - | lane 5 (0.01%); top 394 (1.29%, reported) (tests/eco_targets.sh on E3, and on E11 against its start, R12) |
| SLVT share | at most 25% at each level | lane 18.2% (RL3's final database); top 15.4% (R20's final database), tests/slvt_share.sh on commit fd84597 | not checked by the script (printed by make measure-eco: lane 18.2% on E3, top 17.6% on E11) |
| tile time | at most 11,000 cycles | 9,810 cycles at one column (RL3) | 9,810 (S13, S24) |
| power | (recorded) | lane 37.84 mW (RL3); top 307.6 mW with its lanes (S28) | lane 37.97 mW; top 308.9 mW (S24) |
| bench, mutants, coverage | self-checking against the model | pass on RTL and netlists, mutants and coverage pass (RL3, S28) | pass on the ECO netlists (S13, S24) |
| scan shift | every chain flushes | lane 4 chains on RL3; top 36 chains on R20 (tests/scan_shift.sh, its fault case failing as it must) | lane 4 chains on E3; top 36 chains on E11 |
| scan port reach | scan inputs reach only SI pins, outputs only from chain ends | pass at both levels on RL3 and R20, fault cases found (tests/scan_ports.sh) | pass on E3 and E11 |
| four-state | no control output unknown after reset | pass (tests/four_state.sh, RTL; its fault case in S28) | RTL unchanged by the ECO; the fault case passes in S24 |
| flat timing | met at SS and FF in both modes | met on R20: setup +53.2 ps at SS and +232.1 ps at FF, hold +15.3 ps at SS and +4.3 ps at FF, in both modes (tests/flat_timing.sh on RL3's and S28's netlists and extraction, commit fd84597; its fault case failed at both corners) | setup at SS and hold at FF met on E3 and E11 (S13 and S24); hold at SS and setup at FF not read |

## Status

Closed: the frozen design is signed off on the current flow. Both levels
pass their own sign-off runs, the lane RL3 and the top R20 (S28: SIGNOFF
PASS, setup +53.2 ps at SS, so the 40 ps kept at closure are there), and
flat timing across both levels, with setup and hold read at SS and at FF in
both modes, is met (hold +4.3 ps at FF and +15.3 ps at SS). The SLVT share
is checked and met on both final databases (lane 18.2%, top 15.4%). Scan
shift and scan port reach pass on RL3 and R20. Each of the project's checks
fails on its bad input (its fault case).

Open, so the ECO design is not signed off on the current flow:

* The ECO design on RL3 and R20. Its lane's route, started a sixth time
  in the run's clone beside the frozen top's stages, reached 5
  violations after its optimization iterations and 1 in its first
  stubborn-tile iteration, and held that one through the 11th iteration
  (about half an hour each), as every earlier start had held 1 to 5; it
  was stopped. Since commit 1d3e5db the lane's route stops after eight
  iterations and a stage of its own routes the nets that the router's
  full check marks again, every other net held, and stops with an error
  if a marker is left (flow/eco/route_marked.tcl). On the seventh start
  (E14) the route ended with 1 violation, the full check found 14
  markers, and the stage's routes did not converge (10, 13, 18, 25 and 21 markers after its five routes), so
  `make lane-eco` stops there on the current flow. A route of the marked
  nets with no net held, so that the router may move their neighbours,
  was running in a scratch copy at this record. The ECO top's swap and
  route (E13, on the frozen lane's views) are done; its routed repair
  waits for the ECO lane's views. No final ECO database of the current flow exists, so its
  sign-off, flat timing and SLVT check have not run. E3 and E11, the last
  ECO design, were built on R11 and R12 and are gone from this machine;
  their figures stand as recorded, and their flat hold at SS was never
  read.
* The release. `make signoff` from a clean checkout has never run to its
  end. A full build takes longer than a working session here (the lane's
  route 1 h 42 min in RL3 and over 3 h in RL2, the swapped lane's over 2 h,
  the top's routed repair 1 h 30 min, its mend an hour and its fix-up
  another, then the ECO top).
* `make handoff-eco` has not been built for E11.

Weaknesses: the lane views leave the constraints' derates out of their
arcs (runs/slow-hold.rst: 16 to 20 ps at SS, 9 to 11 ps at FF at the
inputs, and 6.6 ps at FF on R17's worst output path), so sign-off's top
check alone can pass a hold miss at the lanes' inputs and outputs, and
flat timing is the check that counts there (doc/integration.rst). The
fix-up reads hold at the lanes' clock pins with 29 ps, the constraints'
8 ps and the slow gap, at both corners, since a clock uncertainty takes no
corner, so the fast corner gets about 9 ps more than it needs. The
detailed router does not repeat a layout exactly on the same inputs and
threads (RL1 against R11, RL3 against RL2), so a rebuilt lane's views
differ slightly. The router's full check of the top takes 21 to 23 GB; a
lane's route (16 GB) ran beside the top's fix-up only once that stage's
held route had a session of its own (commit ed4f7d9). A held route leaves
corner spacings against the held nets that only the full check finds: on
R20 the fix-up's six passes took them from 139 to 1, and the one left was
cleared by the shift stage's passes, so a fix-up with nothing for the
shift stage to route would hand a marker to the patch stage, which
patches only via stacks.
The lane's route holds for up to two hours on one spot among `u_linear`'s
word-clock nets (RL2); the lanes' scan chains are stitched by location
alone. The lane-to-station hold class, seen first on R9's views, is
the views' clock-to-output gap (R17). The move of the outer lanes' scan ports to the spine's
ends has had no design review. The specification's SRAM power limit adds
3 mW to each macro's Liberty power, more severe than the requirement's
3 mW. Mutant survivors
are listed in runs/bench.rst. The mend's repeaters stand beside their
drivers, not half way, and the mend's, the routed repair's and the
fix-up's legalizing and routing code repeat one another
(flow/routed_eco.tcl holds what the fix-up and patch stages share). The
ECO's flat setup was +38.1 ps (E11), under the 40 ps kept at closure.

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
| `make lane-eco`, `make top-eco` | the kit-update ECO on the frozen databases: banned-cell swap, the level placed and routed again (in the lane, the route stopped after eight iterations and the nets that the router's full check marks routed again), routed repair of the changed nets, at the top the mend (clock leaf split, repeaters, every net routed again, the router's full rule check), the fix-up (drivers stepped up for slew, hold repaired, changed nets routed with the rest held) and the via-stack patch, final views, and the frozen RTL synthesized again on the updated kit |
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
