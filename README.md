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

First full pass: both levels are routed to GDS from committed files and have
had the whole sign-off run in both modes. Both runs ended FAIL only on
pending rows left from the trial netlist for checks that now pass; against the
cut-down list, which holds every miss with its figure, the lane and the top are
OPEN (runs/first-pass.rst). RTL freeze: the RTL is frozen at commit 12eed96, the last
commit that changed `rtl/`; the first pass called for no RTL change.
`make signoff` has not yet been run from a clean checkout.
Figures come from the databases built by the flow of commit ccc88fe and the runs in [runs/runs.rst](runs/runs.rst)
(lane R3, top R4, sign-off runs S1 and S2).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz | no negative slack; about 40 ps kept for the ECO | lane +76.2 ps; top -125 ps on 11 scan-port paths in func, otherwise met | S1, S2 |
| hold at FF | no negative slack | lane +3.0 ps; top -12.2 ps (50 endpoints), -16.5 ps at SS | S1, S2 |
| tile time | 11,000 cycles at one column (7,000 at two) | 9,810 cycles at one column | S1 |
| SLVT share | at most 25% at each level | lane 17.9%, top 14.2% (routed) | make measure on R3, R4 |
| lane utilization | 56% at the start | 59.6% routed (cells over the free core, fill aside) | make measure on R3 |
| channels between lanes | plain, at most 12 um | 10.368 um | make measure on R4 |
| cells | lane at most 52,000 (plan 26,000), top at most 24,000 (plan 12,000) | synthesis: lane 38,532 (35,659 logic), top 21,136 | S1, S2 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power only | met (sign-off routing layers) | S1, S2 |
| routing and DRC | no marker | lane 2 M4 spacing markers at two SRAM pins, DRC 0; top 0 markers, DRC none beyond the stock markers | S1, S2 |
| static IR drop | 0.75% in the lane, 2.25% in the top | lane 0.355%, top VDD 0.31%, VSS 2.12% | S1, S2 |
| power | (recorded) | lane 38.0 mW, of which 23.3 mW in its SRAMs; top's own cells 5.1 mW (lanes count with their own run) | S1, S2 |
| bench | self-checking against the model | 12 runs pass on RTL and on both netlists; mutants 93.3% and 100% of control; 100% of lines and 99.6% of branches | S1, S2 |
| scan shift | every chain flushes | 4 lane chains and 36 top chains pass on the final netlists | make signoff |
| four-state | no control output unknown after reset | pass | tests/four_state.sh |
| flat timing | beside the hierarchical figures | func: setup -98.8 ps, hold -12.2 ps; shift: hold -82.3 ps on `rst_cfg_n`, the same paths as the hierarchical misses | tests/flat_timing.sh |
| ECO after the kit update | every target again, banned cells gone, at most 5% of a lane's cells touched | not started | |

Open in the first pass: the top's 11 scan-port setup misses in func (the
flow's own mode times scan ports with the shift budget while sign-off's func
mode times them at 1 GHz); hold misses of tens of ps at the top, because the
top was clocked on the lane's early views; removal and hold from `rst_cfg_n`
in shift; 90 slew misses on long repair wires at the top; port skew 77.8 ps
against 50 ps at three of the top's port registers; two routing markers in the
lane at SRAM pins; the lane's `rtl` check, which finds 118 registers of
`u_ingest` and `u_linear` whose next state differs from the RTL while the
gate-level bench passes on the same netlist (not yet understood); and the
record file, written once the pass is closed. The locked throughput goal of
7,000 cycles is the two-column budget and stays open, because the lane is
built with one linear column (runs/sizing.rst). Mutant survivors are listed
in runs/bench.rst.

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
