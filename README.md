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

## Status

Closure, first round. The lane signs off: SIGNOFF PASS on its routed
database R7, built by the flow of commit 820feb7 (sign-off run S5). The top is
not signed off. Its latest sign-off run, S4, is the clean-checkout run of
`make -j2 signoff` on the first pass's flow (commit 8bd3b8a), and it fails
the IR drop check: with each lane counted at the 38 mW of its own run, the top
drops 3.27% on VDD and 5.79% on VSS against its 2.25% share. The first pass had
counted the lanes at 0 W and read 2.12% (runs/make-signoff.rst). The closure top R8
(false path from `scan_in` in the functional mode, resets held in shift, the
top built on the routed lane's views) meets setup, removal and port skew and
takes the lane's PASS (run S6); it still misses hold by up to 18 ps at 10 to
20 endpoints, slew at 122 pins and IR drop (VDD 2.92%, VSS 4.56%). The repair
stage on the routed top (`make top-eco`) crashed in detailed routing and is
out of the chain. The IR cause is found: the spine's edge VSS rails get no
via to M5; a stronger grid read 1.48% and 1.36% in an experiment on the same
database, not yet in the flow (runs/closure.rst). RTL freeze: the
RTL is frozen at commit 12eed96, the last commit that changed `rtl/`.
Runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | no negative slack; about 40 ps kept for the ECO | lane +140.9 ps; top met | S5, S6 |
| hold at FF | no negative slack | lane +8.3 ps; top -9.5 ps (20 endpoints), -18.1 ps at SS (10) | S5, S6 |
| tile time | 11,000 cycles at one column (7,000 at two) | 9,810 cycles at one column | S5 |
| SLVT share | at most 25% at each level | lane 18.2% (R7), top 14.2% (R4) | flow/report_place.tcl |
| lane utilization | 56% at the start | 60.5% routed (cells over the free core, fill aside) | flow/report_place.tcl on R7 |
| channels between lanes | plain, at most 12 um | 10.368 um | make measure on R4 |
| cells | lane at most 52,000 (plan 26,000), top at most 24,000 (plan 12,000) | synthesis: lane 38,413, top 21,136 | S5, S4 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | met | S5, S4 |
| routing and DRC | no marker | lane 0 markers, DRC 0; top 0 markers, DRC none beyond the stock markers | S5, S4 |
| static IR drop | 0.75% in the lane, 2.25% in the top | lane 0.347%; top VDD 2.92%, VSS 4.56% (missed) | S5, S6 |
| power | (recorded) | lane 37.8 mW, of which 23.3 mW in its SRAMs; top 309.2 mW with its lanes | S5, S4 |
| bench | self-checking against the model | 12 runs pass on RTL and on both netlists; mutants 93.3% and 100% of control; 100% of lines and 99.6% of branches | S5, S4 |
| scan shift | every chain flushes | 4 lane chains and 36 top chains pass on the final netlists | tests/scan_shift.sh on R5, R6 |
| four-state | no control output unknown after reset | pass | tests/four_state.sh |
| flat timing | beside the hierarchical figures | func: setup -110.2 ps, hold -13.6 ps; shift: hold -71.8 ps, the same paths as the hierarchical misses | tests/flat_timing.sh on R5, R6 |
| ECO after the kit update | every target again, banned cells gone, at most 5% of a lane's cells touched | not started | |

Open: at the top, the IR drop (grid fix found, not yet built), the hold and slew misses of S6, and the top's record row. The locked
throughput goal of 7,000 cycles is the two-column budget and stays open,
because the lane is built with one linear column (runs/sizing.rst). The
specification's limit adds 3 mW to each SRAM's Liberty power, where the
requirements take each macro at 3 mW. Mutant survivors are listed in
runs/bench.rst.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the column script, the four-state simulation, the lane flow through global placement with its gates, the early sign-off runs of both levels, the scan input reach and the floorplan and scan check (each with its fault case); about 15 minutes from an empty build |
| `make -k -j2 signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, the scan shift and scan port scripts (each with its fault case), four-state and flat timing; -k runs every check whatever an earlier one finds |
| `make lane-final`, `make lane-abstract` | the lane to GDS; its hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS), on which the top is built |
| `make top-finish`, `make top-final` | the top to its final database; its GDS with the lanes' |
| `make measure`, `make bumps`, `make pictures` | own figures on the routed databases; the top's bump feed points; layout pictures |
| `make lane-report`, `make top-report` | placed figures: cells by unit, outline, utilization, Vt shares, slack |
| `tests/columns.sh`, `tests/four_state.sh`, `tests/scan_shift.sh`, `tests/scan_ports.sh`, `tests/flat_timing.sh` | the project's own checks |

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
