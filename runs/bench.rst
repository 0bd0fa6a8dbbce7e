Bench, mutants and coverage
===========================

``signoff run signoff/vxe_top.toml --only design,bench``, ``--only mutants``
and ``--only coverage`` at one linear column, on the bench of commit a2b8121:

=========================  ==========================================
check                      result
=========================  ==========================================
bench                      12 of 12 runs pass, about 9 s together
mutants, all modules       28 of 30 caught (bar 26)
mutants, control logic     18 of 20 caught (bar 14)
coverage                   1,018 of 1,018 lines, 408 of 409 branches
=========================  ==========================================

The first mutant run (at two columns) left six survivors. Two got better tests:
a stuck shift bit in one lane's tile copy is caught now that every lane gets its
own grid with every shift bit set once, and an unreset synchronizer stage is
caught by resets applied while a response waits, which checks the cycle at
which the outputs fall. The other four stand, each read against the RTL:

* ``vxe_lane_cfg`` ``read_linear`` reset to 1: it is used only together with
  ``read_valid``, which resets in the same block, so no output changes.
* ``vxe_skid_buffer`` ``spare_valid`` without reset in the distributor: the
  reset pipeline holds the skid buffer's reset for at least two edges, and the
  second clears it anyway.
* ``vxe_scatter`` ``pass`` loaded when a pass is not started: the next start
  cannot come in that cycle, and passes 0 and 2 drive the SRAMs alike.
* ``vxe_distributor`` ``credit_one`` constant bit: with exactly two credits
  left a lane is taken as full for one cycle, so a beat waits one cycle. The
  interface gives no cycle bound on ``pts_tready``, so the bench has nothing to
  check. A throughput rule in the interface (the head takes a beat in every
  cycle in which every lane it feeds has a credit and room) would let a test
  catch it.

A second draw (``--seed 2``, at two columns) also passed the bars and left
survivors in the collector's frame-end count (needs one lane eight frames
behind), the read-back of one weight bit in lane 5, the credit check for a
lane that takes both points of a beat, ``vxe_cfg_core``'s wait counter and
the scan's frame-end capture. They have no new tests yet.

The one branch not covered is scatter's hand-off state with scan busy, which no
input reaches: scatter starts only while scan is idle.
