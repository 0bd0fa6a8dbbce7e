Release run, the lane views' derates, and the ECO top on R15
=============================================================

The lane views' derates
-----------------------

The fast view's hold arcs at the lane's inputs lie 9 to 11 ps below what the
lane's own paths need (runs/eco-4.rst, flat timing on E10). The cause was
read in a scratch session on the ECO lane E3, the session that found the
gap: its final database and extraction, the updated kit's fast Liberty and
the SRAM's Liberty, the lane's constraints as the views' session reads them
(``VXE_ABSTRACT`` set, so no driving cell), clock uncertainty 0. In it,
``write_timing_model`` was run once with the constraints' timing derates
(5% early and late on cells and wires, 10% on the SRAM) and once after
``unset_timing_derate``; the two files are the same byte for byte apart from
the library's name. ``report_checks -path_delay min -from`` each input, in
the same two states, gives the lane's own hold requirement at the pin (the
check's required time less the data's delay from the pin):

=================  ============  ===================  ===================
input              view's arc    own paths, derated   own paths, plain
=================  ============  ===================  ===================
``rc_credit``      95.2 ps       104.3 ps             95.2 ps
``rst_n``          98.9 ps       108.2 ps             98.8 ps
``pt_tile_end``    88.0 ps       97.5 ps              88.0 ps
``pt_valid[1]``    79.0 ps       89.6 ps              78.9 ps
=================  ============  ===================  ===================

With the derates unset the lane's paths need what the view states, to
0.1 ps. So ``write_timing_model`` characterizes the arcs without the
constraints' on-chip variation. On ``rc_credit`` the capture clock reaches
``u_segmax/credit_return`` 143.6 ps after the clock pin derated and the data
take 43.7 ps from the pin: 5% of each is the 9.1 ps. A tool that times the
top through the views applies its derates to the views' delay arcs (the
lanes' clock-to-output), but not to a constraint arc, so the hold it reads
at the lanes' inputs is optimistic by that amount, and setup by the same
5% of the clock and data paths (the top's setup slack is over 60 ps).

The top's flow already covers the hold part: the fix-up stage reads hold at
the lanes' clock pins with 18 ps of uncertainty (the constraints' 8 ps and
10 ps for the views), and flat timing is met on R15 (+3.8 ps) and E11
(+1.8 ps). No view or constraint was changed: the integration notes and the
hand-off manifest now state the cause.

The clean-checkout run
----------------------

``make -k -j2 signoff SIGNOFF_ARGS=--record`` was started for the fourth time
at 18:25 on a fresh clone of commit bf212ef, in a build folder of its own. Its
lane stages through global route (synthesis to ``5_1_grt``) were kept from
the third start on be9c143: their stamps' hashes, which cover every input's
content, are the same on bf212ef, since no lane input changed between the
two commits. The third start's detailed route was lost at the last stop.

RL1, the run's lane:

* detailed route 3 h 10 min on six threads (peak 16.5 GB), 0 markers after
  the stubborn-tile iteration; its routed repair found nothing to change
  (flow's mode: setup +28.0 ps, hold +3.4 ps); then fill, GDS and the views
  of the three corners, each in a session of its own.
* the lane's whole sign-off in that run, ``signoff run signoff/vxe_lane.toml
  -j 8 --record``::

      SIGNOFF PASS vxe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  with setup +149.8 ps at SS, hold +3.4 ps, power 37.84 mW, static drop
  0.339% VDD and 0.347% VSS, worst slew 207.4 ps, clock slew 47.3 ps, port
  skew 12.6 ps at SS; ``--record`` wrote these to that clone's runs/signoff.csv.

RL1 is close to R11 (S9: +151.2 ps, +3.2 ps, 37.84 mW) but not the same
layout. The logs of global route agree line for line with R11's but for
run times (HPWL 158,988.1 um after detailed placement, 180,368.4 um after
global route, 3,739 and 66 hold buffers), and so do the detailed router's
up to its track assignment, which then laid 23,448 vertical and 38,743
horizontal wires against R11's 23,603 and 38,661, on the same six threads.
From there the runs part: the 0th iteration ended with 15,166 markers
against 15,029, and the wire came to 217,788 um against 217,816 um. So a
rebuild gives a layout of the same quality, not the same bits, and the
clean-checkout run's figures are its own.

The run then swapped the lane's banned cells for its ECO and started the
swapped lane's route (E2 took over four hours), and the top's stages from
its floorplan on, side by side.

The top's global placement failed in that run::

      2810 |   0.9973 |  9.902820e+06 |   +0.00% |  9.56e+32 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). ...
    make: *** [Makefile:177: .../vxe_top/stamps/gpl-0dc98b20f0860a5b] Error 2

Its overflow fell to 0.217 by iteration 300, rose to 0.53 by 310 and to
0.99, and the step grew until it was no number. R12's placement, on the
same stage hash but R11's lane views, had done the same near 0.21 and been
saved by the placer's own check (``GPL-0999 Revert to iter: 287 overflow:
0.224``). Run again on a copy of the failed run's floorplan, the placement
repeated its numbers and diverged again, so it is not chance but where this
placement ends: near 0.21 the density penalty grows without the overflow
falling. The top's placement now ends at an overflow of 0.25
(``GLOBAL_PLACEMENT_ARGS = -overflow 0.25``, commit 217d743), before that
region; detailed placement legalizes the rest, as it did R12's 0.224. On a
copy of the same floorplan, from the placement before pin placement on,
it ended at 278 iterations and 0.250 with no divergence, in 64 s.

In the run's second invocation the top's placement ended as on the copy,
and detailed placement gave HPWL 343,600 um against R12's 340,797 um
(2,267 buffers and 827 resizes at placement, against 2,233 and 790). Its clock tree came out
less even than R12's, from the same tree scripts. The port-skew stage
(flow/vxe_top/post_cts.tcl) read the port registers' spread before its
delay cells at 51.1 ps early and 49.7 ps late (R12: 22.5 and 15.6) and left
131 registers 36.3 ps late, which it cannot move (R12: none), with 32 delay
cells (R12: 3). The tree step's hold repair inserted 4,019 buffers against
R12's 2,032. flow/hold_classes.tcl on both 4_cts.odb, which counts every
hold buffer there (3,375 in R12's, 4,019 in the run's), gives the
difference by class: lane 5 to station 1, 350 buffers on 259 endpoints
(R12: none), station-to-station data 2,615 against 2,164, top flop to lane
116 against 18, clk_core to clk_cfg 96 against 42. The mean clock arrival of each unit's registers at SS, read on both
4_cts.odb with placement parasitics (a scratch script, ``arrival_max_rise``
at every register clock pin), shows where the tree moved:

=================  ============  ============
registers          R12           this run
=================  ============  ============
``u_station0``     651.6 ps      725.6 ps
``u_station1``     640.5 ps      725.6 ps
``u_station2``     654.1 ps      681.7 ps
``u_station3``     640.8 ps      656.2 ps
``u_distributor``  685.6 ps      718.2 ps
``u_collector``    651.4 ps      666.2 ps
``u_cfg_slave``    609.6 ps      661.6 ps
lanes' clock pins  420 to 451    425 to 476
=================  ============  ============

Stations 0 and 1 are clocked 74 to 85 ps later than in R12, and stations 2
and 3 by 15 to 28 ps, while the lanes' pins moved by -16 to +43 ps (lane 5 +43 ps). That is
station 1's late port registers and the new hold class from lane 5. The
lane views are not the cause: RL1's and R11's give the same clock
latency (sign-off's lane clock arrival 253.2 ps at SS in both; the slow
view's clock tree path 211.8 against 211.6 ps). The
cause inside the tree builder's result (its buffering of the stations'
gated branches on this placement) is not read yet. The run goes on, and
sign-off's port skew (at most 50 ps) and hold will judge the routed result.

The change is in the top's configuration, so every stage of the top is
built again, in the clean-checkout run and in the working build, and R15
stays the figure of the flow before it. The run's invocation on bf212ef
went on with the lane's ECO; a second invocation, ``make top-final`` in
the same clone pulled to 217d743, started the top again at 22:53 beside it.
The lane's stages are the same on both commits (same hashes). A stop ends every run, and a stage cut off
is done again from its start; the stages done are not, since each stamp's
hash covers its inputs' content. The run goes on at the next stop on the
same commit, and its last invocation makes every sign-off run and check
again on the finished databases.

The ECO top on R15
------------------

``make top-eco`` in the working build folder, started at 18:26 on commit
bf212ef, builds the ECO top through its stamps from the swap on R15, the
frozen top now signed off (S23), with the ECO lane E3's views. This is the
chain that the clean-checkout run takes last; E11 had been built on R12 from
a scratch makefile.

* swap: 5,832 banned cells replaced (4 flops, 5,511 inverters, 317
  four-input AOI and OAI cells), 0 left;
* route of the swapped top: 0 markers;
* routed repair, three sessions: setup +57.9 -> +60.7 ps, hold +2.5 ->
  +10.0 ps, 5 -> 8 slew pins over the repair's 30% margin (left to the mend,
  as in E4 to E9), 0 markers after each session's route.

Its mend was ended twice by the machine's memory limit (the router's full
check of the top, 21.7 GB, beside the clean-checkout run's lane routes; the
mend ran at the lowest priority with an OOM score of 1000 so that the
clean-checkout run would keep its memory). The top's placement change
(above) then made every ECO top stamp stale again, since the ECO top starts
from the frozen top's final database: E12 is left at its routed repair, and
the ECO top on the new frozen top comes with the clean-checkout run.

The clean-checkout run, fifth start (a new machine)
---------------------------------------------------

The next stop came on a new machine: the build folders of the fourth start
and of the working build were gone, so the run began again from an empty
build folder, in a fresh clone of commit 50cde9b at 00:09 (``make -k -j2
signoff SIGNOFF_ARGS=--record``). That commit gives the frozen lane twelve
threads (its stages run alone until its views exist) and pins the lane's ECO
at six, beside the top; both counts are in the stage hashes.

RL2, the run's lane:

* synthesis to global route in 25 minutes; detailed placement's HPWL
  158,988.1 um, the same as R11's and RL1's to the tenth.
* detailed route 3 h 16 min on twelve threads, against RL1's 3 h 10 min on
  six: more threads gained nothing. The router's first three iterations
  used the threads (iteration 3: 2 h 31 min of CPU in 28 min); from the
  fourth on the machine's load stayed at 1.0, one worker on a few tiles.
  Markers by iteration: 15,196, 2,396, 1,662, 169, 55, 25 (guides tiles),
  25, then 0 in the stubborn-tile iteration (31 min). The router's report
  after the fifth iteration puts 24 of its 25 markers in one spot, x 42 to
  46 um and y 78 to 80 um, between the nets of ``u_linear``'s word clocks
  (``g_weight[30]``, ``g_weight[15]``, ``g_bias[0]``) and their neighbours:
  the weight-bank clock-gate spot of the closure issue is still there, and
  the iterations on it take about two of the route's three hours.
* the routed repair changed nothing (flow's mode: setup +29.2 ps, hold
  +3.1 ps); then fill, GDS and the views of the three corners.
* the lane's whole sign-off in that run (``--record`` in its own clone)::

      SIGNOFF PASS vxe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup +150.1 ps at SS, hold +3.1 ps at FF, power 37.84 mW, static drop
  0.347%, clock slew 47.4 ps, port skew 35.9 ps (RL1: 12.6 ps), wire
  217,802.8 um, 0 router markers.

At 04:00, when the lane's views were stamped, the invocation was ended
between stages and a second one started in the same clone, ``make -k -j3
lane-eco top-final signoff SIGNOFF_ARGS=--record``, so that the lane's ECO
(swapped at 03:59, its route started at 04:01) and the top run side by side
with the lane's sign-off, instead of the ECO waiting for that sign-off.

The rebuilt top's clock tree
----------------------------

The top's placement ended without divergence (detailed placement's HPWL
343,680 um; 343,600 in the fourth start). Its clock tree came out uneven
again, and this time the cause was read, on a copy of the run's
``4_cts.odb`` with placement parasitics at SS (scratch scripts, nothing
changed in the run):

* The port-skew stage left 134 port registers of ``clk_core`` late, the
  latest 75.8 ps after the mean (fourth start: 131, 36.3 ps)::

      Port skew: clk_core, 558 port registers, mean 633.3 ps, early 18.7 ps, late 75.8 ps, 0 nets early, 134 registers late

  After the stage's hold repair (4,359 buffers) and legalization, the port
  registers' mean arrival is 682.0 ps and three of them, behind
  ``clkbuf_leaf_0_clk_core_regs`` (``u_distributor/u_skid/in_ready``,
  ``spare_valid``, ``out_valid``), are at 810.6 ps: 128.6 ps after the
  mean, where sign-off allows 50 ps (5% of the period). The top would fail
  sign-off's port skew.
* The register tree (``clk_core_regs``, 539 sinks) has leaves from 556 to
  810 ps. Its branch buffers all stand in the channel between lanes 1 and 2
  (x = 248 um): ``clkbuf_3_3_0_clk_core_regs`` at (248.2, 231.1) um, in the
  channel's upper part, drives two repeaters that the tree builder's long-wire
  repair added (``wire10101``, ``wire10100``) on the way to the spine's west
  end at x = 50 to 110 um, whose leaves are at 770 to 810 ps; the east
  half's leaves are at 556 to 680 ps.
* The cause: two registers of the tree lie far from the spine, the reset
  synchronizer's ``u_reset_sync_core/stage1`` and ``stage2`` at
  (252, 5) um, by ``rst_core_n`` on the die's bottom edge. They stretch the
  tree's sink region from y = 5 um to the spine (y = 121 to 147 um), so the
  H-tree's second level splits it vertically and its branch points fall on
  the lower row of lanes; the tree builder, which avoids the lanes, moves them
  into the central channel, and the spine's ends are reached by detours. All
  other sinks lie in the spine or within 20 um of it (``u_cfg_core`` at y =
  105 um).

The run's top was in detailed routing at this landing. A first trial in a
scratch folder, on the run's ``3_place.odb``, gave those far registers their
clock from a buffer inserted before the tree at the spine's edge nearest
them, so that the tree's sink region would be the spine. It does not serve:
the tree builder then skips the whole clock net::

    [WARNING CTS-0105] Net "clk_core" already has clock buffer u_reset_sync_core/clk_core_spine_010099. Skipping...

The second trial (X16) moves the far registers instead: after global
placement, before sizing, a register of ``clk_core`` that lies more than
20 um outside the spine moves to the spine's nearest edge at the same x, and
legalization places it. On the run's ``3_3_place_gp.odb`` this moved the two
synchronizer flops alone, from y = 5.5 um to 121.2 um (a first version that
took every register moved the configuration slave's 112 registers of
``clk_cfg`` away from their ports as well, and was stopped). Then the run's
own place and tree steps, in the scratch folder:

=========================================  =================  ==================
figure (4_cts.odb, SS, placement wires)    the run's top      X16
=========================================  =================  ==================
detailed placement HPWL                    343,680 um         344,560 um
register tree's sink region (normalized)   271 x 98           260 x 23
register tree's long-wire repeaters        3 on 2 nets        none
register tree's leaves                     556 to 810 ps      598 to 710 ps
port registers after the port-skew stage   -18.7 / +75.8 ps   -16.3 / +35.7 ps
port registers after repair and            mean 682.0,        mean 685.5,
legalization                               +128.6 ps          -21.7 / +34.3 ps
hold buffers inserted at the tree          4,359              3,759
=========================================  =================  ==================

The latest port registers are now those of the distributor's gated skid
branch (``u_distributor/u_skid/main_clk``, 134 registers at 712 to 720 ps),
as in the fourth start; sign-off on the routed top will judge them against
the 50 ps bar. The synchronizers' reset input now runs from
``rst_core_n`` on the bottom edge up the central channel, an asynchronous
path that the placement's long-wire repair buffers. The change is to
placement only (the clock plan and its tree scripts are as they were), so
it had no design review. It is in the flow as of commit 7b43c8f
(flow/vxe_top/pre_resize.tcl, settings in the top's configuration), and the
run's top was started again on it at 05:06 (``make -k top-final`` in the
same clone, pulled to that commit), beside the lane's ECO route.

In the run itself the top's synthesis and placement were done again on the
new commit (the top's configuration is in every top stage hash); detailed
placement gave HPWL 344,257 um, and the step moved the synchronizer's two
flops from y = 5.1 um into the spine. The run's tree step then gave::

    Spine: y 121.0 to 146.9 um, 2 registers moved into it
    Port skew: clk_core, 558 port registers, mean 649.1 ps, early 24.4 ps, late 28.5 ps, 20 nets early, 172 registers late
    Port skew: clk_core, 558 port registers, mean 665.2 ps, early 12.4 ps, late 12.4 ps, 0 nets early, 0 registers late
    Port skew: 31 delay cells of BUFx4_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 1709 hold buffers.

That is no port register late, and 1,709 hold buffers at the tree against
4,359 in the same run before the change and 2,032 in R12. On its
``4_cts.odb`` (same scratch scripts, SS, placement wires) the port
registers lie within -20.9 / +11.2 ps of their mean, and the units' mean
register arrivals are:

=================  ============  ====================  ====================
registers          R12           fifth start, before   fifth start, after
=================  ============  ====================  ====================
``u_station0``     651.6 ps      725.3 ps              703.3 ps
``u_station1``     640.5 ps      726.1 ps              714.7 ps
``u_station2``     654.1 ps      683.4 ps              670.2 ps
``u_station3``     640.8 ps      656.2 ps              661.5 ps
``u_distributor``  685.6 ps      718.7 ps              700.4 ps
``u_collector``    651.4 ps      664.2 ps              687.7 ps
``u_cfg_slave``    609.6 ps      662.1 ps              661.7 ps
=================  ============  ====================  ====================

The stations 0 and 1 are still clocked some 60 ps later than in R12, behind
their clock gates' subtrees; with the tree's spread now small that no longer
shows in the port registers or the hold buffers, so it is left as it is.

The run's top on 7b43c8f then went through global route (568 hold buffers,
137 repeaters) and detailed route: 1 h 20 min on twelve threads beside the
lane's ECO route, markers 11,132, 1,378, 964, 22, 6, 2, 2 and 0 after the
stubborn-tile iteration (peak 14.0 GB). Its routed repair had started, and
the lane's ECO route was in its third iteration, when this session ended;
both are done again from their starts at the next one.
