# Clarence-VXE

Clarence-VXE is the voxel encoder of the lidar SoC. It takes the sensor's
points two per beat on a 128-bit AXI4-Stream, sorts them by voxel in eight
identical lanes (each with four 256x64 SRAMs), averages each voxel, runs a
small INT8 linear layer on every point and sends one 256-bit record per
occupied voxel to the NPU. A 32-bit AXI4-Lite port loads the weights and the
voxel grid. The block is implemented on ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts: the lane is hardened once and placed eight times under
the top.

![placed top](runs/vxe_top_placed.png)

## Status

This is the trial netlist: full-size RTL, bench, constraints and flow, with
both levels placed. Nothing is routed or signed off yet, and the RTL is not
frozen. Figures below come from commit ab40f86 and the runs named in
[runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | no negative slack; about 40 ps kept for the ECO | lane +110.2 ps, top +132.8 ps (placed, ideal clocks) | T7, T8 |
| hold at FF | no negative slack | lane -5.3 ps, top -18.9 ps (before hold repair) | T7, T8 |
| tile time | 11,000 cycles at one column (7,000 at two) | 9,810 cycles at one column | bench `workload` |
| SLVT share | at most 25% at each level | lane 19.7%, top 21.2% | T7, T8 |
| lane utilization | 56% at the start | 55.2% placed | T7 |
| channels between lanes | plain, at most 12 um | 10.368 um | T8 |
| cells | lane at most 52,000 (plan 26,000), top at most 24,000 (plan 12,000) | lane 37,649, top 23,956 | T7, T8 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | set in the flow; nothing routed yet | |
| static IR drop | 0.75% in the lane, 2.25% in the top | not measured yet | |
| bench | self-checking against the model | 12 runs pass; mutants 28 of 30 and 18 of 20 caught; 100% of lines and 408 of 409 branches covered | `signoff run --only bench,mutants,coverage` |
| ECO after the kit update | every target again, banned cells gone, at most 5% of a lane's cells touched | not started | |

Open: everything after placement (clock trees, routing, extraction, GDS, the
whole sign-off run at both levels), the scan-shift, four-state and flat-timing
scripts, and the ECO. `signoff/pending` lists each open check. The locked
throughput goal of 7,000 cycles is the two-column budget and stays open,
because the lane is built with one linear column: the column count whose size
comes nearest the plan's estimate (see runs/sizing.rst). Of the mutant
survivors, three change no output and one only costs a cycle of `pts_tready`,
which the interface does not bound; a second draw left five more without new
tests yet. runs/bench.rst lists them.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the lane flow through global placement with its gates, the early sign-off runs of both levels, the floorplan and scan check (and its fault case), and the column script; about 14 minutes from an empty build |
| `make lane-place`, `make lane-abstract`, `make top-place` | the lane through detailed placement, its views for the top, the top through detailed placement |
| `make lane-report`, `make top-report` | placed figures: cells by unit, outline, utilization, Vt shares, slack |
| `make pictures` | placed layout pictures of both levels |
| `tests/columns.sh` | a short bench run at one to four linear columns |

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
