Closure, third round, and the first ECO run
===========================================

This round began on a new build machine with an empty build folder, so every
stage ran again from the committed files. The lane's flow was unchanged since
commit 1ce32a2 (R9); the top's flow took the fixes below for S8's misses.

Lane rebuilt from the committed flow (R11, S9)
----------------------------------------------

R11 is the lane built by ``make signoff-lane`` on commit 6b3fa33 (the lane's
flow as in R9) on the new machine. Its tree and global-route steps inserted
the same 3,805 hold buffers as R9 (3,739 and 66), but its detailed route
differed from R9's from the first iteration on, and its last three markers
needed the stubborn-tile pass that R9 had not::

    [INFO DRT-0199]   Number of violations = 15029.    (0th; R9: 14,854)
    [INFO DRT-0199]   Number of violations = 2527.
    [INFO DRT-0199]   Number of violations = 1819.
    [INFO DRT-0199]   Number of violations = 216.
    [INFO DRT-0199]   Number of violations = 139.
    [INFO DRT-0199]   Number of violations = 25.      (5th)
    [INFO DRT-0199]   Number of violations = 3.       (7th, guides tiles)
    [INFO DRT-0199]   Number of violations = 0.       (8th, stubborn tiles)

The route took 2 h 40 min on six threads, against R9's 72 minutes, most of it
in the guides-tile and stubborn-tile passes. The markers' places in the
passes before the last were not kept, so whether they stood at the
weight-bank clock gates again is not known. So R9's result, that the lane
routes in its ordinary iterations, did not repeat here, and the lane's route
is a risk for the kit-update ECO, which routes it again.

The routed repair found nothing to do and handed the routed database on::

    Repair before: setup 30.8 ps, hold 3.2 ps, slew violations 0, capacitance violations 0
    Repair round 1: 0 cells new, moved or resized, 0 nets without wires
    Repair: 0 routed rounds, 5_route_base.odb handed on

(The flow's mode times ``scan_en`` at the core clock, which sets the 30.8 ps
at the lane's clock gates; sign-off's modes do not.) Sign-off run S9 on R11:

    SIGNOFF PASS vxe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +151.2 ps at SS, hold +3.2 ps at FF, clock latency 253 ps, skew
49.5 ps, port skew 36.8 ps, clock slew 47.3 ps, static drop 0.347%, power
37.8 mW (23.3 mW in the SRAMs), 42,944 placed cells, 0 router markers, DRC
nothing beyond the stock cells. The same sign-off run again with
``--record`` (``make signoff-lane SIGNOFF_ARGS=--record``) passed the same
way and wrote the lane's row in runs/signoff.csv::

    SIGNOFF PASS vxe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's scan shift (4 chains of 1,561 to 1,562 flops) and scan port checks
pass on R11, and each fault case fails as it must: the broken chain alone
(1,042 of 1,562 measured), and ``scan_in[0]`` on a D pin and ``scan_out[1]``
on a NAND gate's output, found and no other port.

The top's fixes (R12)
---------------------

* **Scan outputs in the functional mode.** S8's four setup misses (-83.2 ps)
  and flat timing's (-89.2 ps) were lane scan outputs into the top's
  ``scan_out`` ports, timed at 1 GHz in the functional mode, where the lane
  clock delay adds 71 ps. Those ports belong to ``clk_scan`` in the
  interface and are sampled only in shift, so the functional mode has a false
  path to them. The reason is written in the SDC, and tests/scan_ports.sh now
  proves that every scan output is driven only by a chain's last flop or a
  lane's scan output through buffers; its fault case joins a scan output to a
  NAND gate's output and is found.
* **Shift-mode hold on the configuration inputs** (-5.4 ps on 12 endpoints).
  The shift mode reads them against ``clk_scan``'s mean over both trees; the
  flow's mode asks 10 ps more hold of them.
* **Port skew** (90.1 ps against 50 ps, the distributor's gated registers
  early). flow/vxe_top/post_cts.tcl brings every port register more than
  20 ps before its clock's mean towards it with BUFx4 stages on its clock pin.
  On R12's tree, with the placement's wire estimate, it found::

      Port skew: clk_core, 558 port registers, mean 616.1 ps, early 22.5 ps, late 15.6 ps, 3 nets early, 0 registers late
      Port skew: clk_core, 558 port registers, mean 616.3 ps, early 10.8 ps, late 15.4 ps, 0 nets early, 0 registers late
      Port skew: clk_cfg, 89 port registers, mean 604.4 ps, early 1.2 ps, late 1.4 ps, 0 nets early, 0 registers late

  So on the estimate the registers lie within 23 ps of the mean, and S8's
  90 ps arises later, from the routed clock wires or the repair's rerouting.
  This stage alone does not settle it; the routed figure decides.
* **Slew and hold after the repair's full route**: the top's routed repair
  aims 30% under the slew limit (was 10%) and repairs hold to 10 ps (was 5),
  since flat timing read hold 6 ps worse than the top alone.
* The lane clock delay cells are joined to the supplies before they are
  marked do-not-touch (S8's grid failure); R12 is the first run with that.
* The top's ORFS stages take twelve threads (pinned, and in the top's stage
  hashes); the lane keeps six.

R12's clock tree balanced ``clk_cfg`` with 20 BUFx4 stages (514.2 ps behind
``clk_core``, then 6.1 ps) and put three BUFx8 on each of the eight lane
clock pins. Its tree step inserted 2,032 hold buffers and its global route
585 more (by the resizer's log; flow/hold_classes.tcl counted 4,393 in R10 after the tree), and global routing ended with setup
+50.3 ps and hold +10.0 ps in the flow's mode, without overflow.

R12's detailed route cleared in its ordinary iterations (10,589, 1,134,
654, 17, 2, 2, 0 markers) in 67 minutes on twelve threads, with the lane's
ECO route beside it. The routed repair's extraction then read, in the flow's
mode::

    Repair before: setup 34.4 ps, hold -4.0 ps, slew violations 104, capacitance violations 0
    Repair round 1: 814 cells new, moved or resized, 1641 nets without wires

Its first round inserted 243 buffers on 181 nets and resized 234 cells for
slew, resized 3 for setup and inserted 335 hold buffers, and routed the top
again; that route was running when this was written. Setup at +34.4 ps is
below the 40 ps kept for the kit update, in the flow's mode, which also
gives the scan ports ten cycles; sign-off's figure decides.

Port skew on the routed top, read before the repair with the extracted wires
in the functional mode, by the same register query as the stage (an own
reading, not sign-off's check)::

    ROUTED clk_core: 558 port registers, mean 588.6, min 574.1, max 606.0, outside 50 ps 0, worst u_distributor/u_skid/out_data[48]$_DFF_P_/CLK
    ROUTED clk_cfg: 89 port registers, mean 606.1, min 604.5, max 607.9, outside 50 ps 0, worst u_cfg_slave/request_wdata[26]$_DFFE_PP_/CLK

So after routing every port register lies within 18 ps of its clock's mean,
where S8 read 90 ps on R10 after its repair. Whether the repair's reroute
moves that again is not known yet.

Kit-update ECO on R11 (E1, E2)
------------------------------

``make lane-eco`` on R11's final database. The swap (flow/eco/swap_banned.tcl)
found and replaced every banned cell::

    Swap before: 5011 banned cells, flop 0, latch 0, inverter 4305, and_or_invert 706
    Swap: 5011 replaced, flop 0, latch 0, inverter 4305, and_or_invert 706
    Swap after: 0 banned cells, flop 0, latch 0, inverter 0, and_or_invert 0

Each x1 inverter became the x2 of its Vt, and each four-input AOI or OAI its
AO or OA (x1 or x2, the smallest that exists) with an x2 inverter after it;
no SLVT flop or latch was in use.

E1 then stopped in the repair stage, on its first extraction::

    [ERROR STA-1670] .../5_4_repair_before.spef line 1069755, syntax error

The swapped cells' pins no longer meet the frozen wires, so RCX wrote 21 nets
(each between an inverter of a split and the AO or OA cell it drives, such as
``u_linear/_06125_``) with an empty connection section. A second try stopped
in legalization, which counts the swap's SUGGESTED cells as unplaced
(DPL-0003 on 5,121 cells). The ECO now has a stage of its own between the
swap and the repair (flow/eco/route_swapped.tcl): the swap's cells are made
PLACED and legalized with every other cell locked, every signal net is routed
again from a full global route, and the kit update's misses are repaired on
the global route's estimate before the detailed route. In E2 that read::

    ECO route global route, before repair: setup -4.8 ps, hold 8.2 ps, slew violations 0, capacitance violations 0
    ECO route global route, after repair: setup 11.0 ps, hold 8.2 ps, slew violations 0, capacitance violations 0

with 2 buffers inserted and 4 cells resized; the worst path is again
``scan_en`` into a clock gate's SE pin in the flow's mode, which sign-off's
modes do not time at the core clock. Its detailed route started with
15,488 markers and was still running when this was written.

``duplicates`` finds that flow/eco/route_swapped.tcl repeats three short
procedures of flow/repair_routed.tcl (the slack report, a cell's place, the
wire removal). They stay apart for now, since the frozen stages' hashes
include repair_routed.tcl and moving them would rebuild the frozen lane and
top; they are to be shared at the next change of the frozen flow.

At the stop, R12's repair round was in its second detailed-route iteration
(10,570 and 1,175 markers) and E2's route in its second (15,488 and 2,461);
neither finished in this stop.

CI
--

``.ci/run`` on a clean clone of commit fbf070f, with an empty build folder and
home, passed; it took 51 minutes because both detailed routes above shared
the machine (17 minutes on a quiet one at the previous round).
