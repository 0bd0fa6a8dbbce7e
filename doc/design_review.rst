Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later on a second reading. Each row is a
case that failed on the plan as it then stood, worked by hand. The plan and the
specification were changed as the fix column says, and the last column names
the bench run, script or flow run that covers the case.

Bench runs are named by their ``+test=`` argument (see the testbench section
of the specification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With points spread over the octants, the first lane to fill a tile
       scatters for about 1,590 cycles, runs out of FIFO credits and stalls the
       head, so the other lanes cannot close their tiles and the eight scatters
       run one after another (about 14,800 cycles a round).
     - serious
     - The head closes all eight open tiles together, ahead of any beat that
       would take a lane past 512 points and at every frame end.
     - ``workload`` (``FIGURE tile_cycles`` against 7,000)
   * - DR-2
     - A lane receives points that all fall outside its grid. Its closed tile
       is empty and, having received points, it sent no empty frame-end
       record, so the NPU saw seven frame ends.
     - serious
     - An empty frame-end record is sent whenever the closed tile holds no
       stored point.
     - ``frames`` (lane with every point off its grid)
   * - DR-3
     - A shift written between ingest and scatter of a tile changes the
       recomputed digits, so points are overwritten and stale words read.
     - serious
     - Ingest copies the grid when it opens a tile, and scatter and scan use
       that copy.
     - ``config`` (grid written and committed in mid-traffic)
   * - DR-4
     - Eight features and weights of -128 give 131,072, which wraps to 0 in 16
       bits.
     - moderate
     - 19-bit accumulation, then ReLU, output shift and saturation to 16 bits.
     - ``saturate``
   * - DR-5
     - At three columns 16/3 truncates to 5 cycles, so output 15 is never
       computed.
     - moderate
     - P = ceil(16/C) cycles per point and a P:1 weight select.
     - column script (a short bench run at 1, 2, 3 and 4 columns)
   * - DR-6
     - A lane read in flight when the core reset asserts never returns, so
       the CPU hangs; after a configuration reset the cleared toggle reads as
       a new request; a one-cycle response from clk_core can be missed on
       clk_cfg.
     - serious
     - SLVERR for an access outstanding at a core reset, no lane access taken
       during it, the core side tracks the toggle without acting while either
       domain is in reset, and a response is held until clk_cfg takes it.
     - ``reset_core``, ``reset_cfg``, ``reset_both``
   * - DR-7
     - Two frame ends arrive for a lane whose FIFO is backed up behind a
       stalled ingest, and a pending flag loses one.
     - serious
     - Markers are FIFO entries of their own, sent only when every lane has a
       credit.
     - ``frames`` (two frame ends in a row behind a stalled lane)
   * - DR-8
     - A frame with an odd number of points needs a second point slot on its
       last beat, and padding would be steered like a point.
     - serious
     - ``pts_tkeep`` qualifies each point; a ``pts_tlast`` beat may carry none.
     - ``frames`` (odd frames, 16'h00FF and 16'h0000 beats)
   * - DR-9
     - With every lane input in a flop, the flop holding ``scan_en`` is itself
       shifted, so the lane captures on every 0 and the flush fails.
     - moderate
     - ``clk_core`` and ``scan_en`` are exempt from the lane's port-register
       rule; ``scan_en`` is a buffered net timed in the shift mode.
     - scan shift simulation through every chain
   * - DR-10
     - At four columns with every point its own voxel the eight lanes offer two
       records a cycle against one, and a plain round-robin along the chain
       gives the west lanes 1/36 of the stream.
     - serious
     - A round-robin weighted by the lanes behind each input gives each busy
       lane an eighth; the sparse case at three and four columns is bounded
       by the stream and reported.
     - ``workload``, ``sparse``, ``backpressure``
   * - DR-11
     - With each bump a single feed point the top's drop is about 2.4 to 2.9%
       against a 2% share.
     - serious
     - Split 0.75% lane and 2.25% top; bumps 50 um apart per rail, each entered
       as several feed points along the M9 straps under its pad.
     - sign-off power and drop at both levels
   * - DR-12
     - A tile whose first voxel holds all 512 points waits 512 cycles for the
       sum pass and up to 2,048 more for a divider bounded only by
       throughput.
     - moderate
     - Mean ready at most 40 cycles after the voxel's last point; the tile
       budget includes the sum pass's lead.
     - ``dense``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The SoC's clock unit drives ``clk_core`` and ``clk_cfg`` to separate
       pins with no stated skew. A 40 ps late ``clk_cfg`` fails a core to
       configuration hold path that repair left at 0 ps, while sign-off and
       simulation pass.
     - serious
     - The integration holds the pin skew within 20 ps, and the constraints
       add 20 ps to the setup and hold uncertainty between the two clocks in
       both directions.
     - sign-off timing of the top (inter-clock uncertainty in the constraints)
   * - DR-14
     - Lanes can be in different frames: a lane with an empty tile sends its
       frame end and the next frame's records long before a busy lane
       finishes, and the NPU cannot tell the frames apart.
     - serious
     - A 5-bit frame number in ``rec_tuser``; ``rec_tlast`` marks the last
       record of a lane's tile.
     - ``workload``, ``frames`` (frame numbers checked against the model)
   * - DR-15
     - With ``rc_ready`` going straight into a lane flop, a valid/ready
       handshake across the lane edge either delivers a record twice or
       overruns the station's buffer.
     - serious
     - The record port uses credits like the point port: one slot per lane in
       its station, a one-cycle ``rc_valid`` per credit, and ``rc_credit``
       (which replaces ``rc_ready``) returns it.
     - ``backpressure``
   * - DR-16
     - A lane read response still on its way when the configuration reset
       asserts waits at the crossing and then answers the next read.
     - serious
     - The core side discards held and arriving responses while the
       configuration domain is in reset, and the minimum configuration reset
       covers the longest lane read round trip.
     - ``reset_cfg``
   * - DR-17
     - Origins and shifts need several writes, so a tile can open between them
       and be sorted on a grid that was never configured; the moment a tile
       opens was not defined.
     - moderate
     - The grid is staged and made active as a whole by GRID_COMMIT, and a
       tile opens when ingest reads its first FIFO entry.
     - ``config``

Closure review
--------------

The closure changed the clocking, the top's power grid and the order of the
top's scan chains (the specification's Clocks, Power and Test sections). The
changed sections were reviewed once by a reader who had only the requirements
and those sections. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - outcome
     - covered by
   * - CR-1
     - The hold margin left on the lane-to-station paths after the lane clock
       delay is not shown, and 5% OCV on about 400 ps of unshared clock path
       takes some 20 ps of the nominal 43 ps. The delay covers an imbalance
       of the top's tree rather than removing it.
     - serious
     - The margin is taken from sign-off's hold check with OCV and from flat
       timing, not from the nominal figure. The lane-to-station hold buffers
       are counted before and after by class.
     - sign-off hold at SS and FF, ``tests/flat_timing.sh`` (hold at SS and
       FF), ``flow/hold_classes.tcl``
   * - CR-2
     - Paths from the top into a lane lose the delay as hold margin, 71 ps at
       SS, and the lane is signed off against an undelayed clock at its pin.
     - moderate
     - The lane's own sign-off cannot see the top's clock, so only flat timing
       judges these paths, at SS and FF in both modes.
     - ``tests/flat_timing.sh`` (setup and hold at SS and FF, both modes)
   * - CR-3
     - The delay also acts in shift, on scan_in, scan_en and test_mode into
       the lanes.
     - moderate
     - Shift-mode hold at the top and in flat timing. The scan shift
       simulation has no delays and does not cover it. Sign-off run S8 found
       the delay's effect in the functional mode instead: four lane scan
       outputs missed setup into the top's scan_out ports by up to 83 ps.
       Those ports belong to clk_scan and are sampled only in shift, so the
       functional mode now has a false path to them, with their drivers
       proved by tests/scan_ports.sh.
     - sign-off shift mode, ``tests/flat_timing.sh`` (shift, setup and hold
       at SS and FF)
   * - CR-4
     - Delay cells present when the tree is built would be balanced away, and
       repair could resize or remove them.
     - moderate
     - They are inserted after the tree is built and marked do-not-touch. All
       24 stood in R10's routed database, but S8's grid check found their
       supply pins on no net, since global_connect skips a do-not-touch
       cell. They are now connected first (first run in R12, not yet signed off). No script checks
       them.
     - sign-off grid (S8, failed); open as a check
   * - CR-5
     - The lanes' chains are still stitched by location alone, so the lane
       keeps the hold buffers that gate-to-gate hops need, and new ones after
       the kit update count against its 5% change limit.
     - moderate
     - Not changed in this round, because the lane signs off and a new lane
       run costs two hours. Listed as a weakness for the kit update.
     - the ECO's change count
   * - CR-6
     - Each jump between gate groups at the top is still a hop across skewed
       branches, and chain balance and group splitting are not stated.
     - minor
     - The chains keep their equal split by location before the grouping, so
       their lengths do not change. The remaining boundary hops get hold
       buffers; no lockup latch is used.
     - sign-off hold in shift, ``tests/scan_shift.sh``
   * - CR-7
     - The halo fix rests on a 0.27 um coincidence, and the derivation shows
       only the node at a lane's centre, not the spine's worst node.
     - moderate
     - The halo is stated with its reason in the grid script. Sign-off's grid
       check finds rails without vias, and its drop check reports the worst
       node wherever it is.
     - sign-off grid and drop
   * - CR-8
     - Electromigration is not addressed, although the M6 to M7 via arrays near
       a lane's centre carry milliamps.
     - moderate
     - The ASAP7 kit gives no current limits, so no EM check can be run. The
       largest via-array currents of the grid experiment are recorded.
     - none (no limits in the kit)
   * - CR-9
     - The drop analysis takes each SRAM at its Liberty power plus 3 mW, and
       the reference voltage of the 3% is not stated.
     - minor
     - The specification's limit is more severe than the requirement, and the
       percentages are of the 0.7 V nominal supply, as sign-off reports them.
     - sign-off drop
   * - CR-10
     - About 8 mA is left for the top's own logic, and the kit update's rise
       in switching power is not stated against the 27% and 33% margins.
     - minor
     - The kit-update ECO is signed off with its own power and drop.
     - the ECO's sign-off drop

Changes made during design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change against the plan
     - reason
   * - The lane has no ``test_mode`` port.
     - The lane has no reset synchronizer, and nothing else in it depends on
       test mode.
   * - The lane's ``rc_user`` is 29 bits (``rec_tuser[31:3]``).
     - The lanes are identical and do not know their number; the station adds
       it.
