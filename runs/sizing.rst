Sizing the linear unit
======================

The plan estimated 26,000 cells a lane at two linear columns, and the sizing
rule sets ``LINEAR_COLUMNS`` (1 to 4) to the value whose placed lane comes
nearest that figure. The lane was placed at one, two and three columns with the
same scripts (commit e5a1317), each run a full ``make lane-place lane-report``
on a copy of the checkout with only the package changed.

======  ========  ==============  ================  =========  =======  =====
run     columns   placed cells    cell area (um2)   outline    WNS      SLVT
======  ========  ==============  ================  =========  =======  =====
T3      1         37,524          5,388             117.9 x    +119.9   19.8%
                                                    118.8               
T1      2         42,480          6,053             121.8 x    +113.1   19.4%
                                                    125.3               
T4      3         47,114          6,655             126.6 x    +94.4    18.2%
                                                    129.6               
======  ========  ==============  ================  =========  =======  =====

Placed cells leave out tie cells (one per scan input until the chains are
stitched) and taps. WNS is the worst setup slack in ps at the slow corner after
detailed placement, with ideal clocks.

The lane is much larger than the plan's estimate at every setting. At two
columns the units count (T1): linear 14,910, scan 10,001, ingest 4,223,
scatter 4,149, segmented max 3,708, FIFO 3,192, configuration 1,038, and 1,170
at the lane's own level (port registers and SRAM multiplexers). The linear unit
moves by about 4,700 cells a column and everything else stays put.

One column comes nearest, so ``LINEAR_COLUMNS`` is 1. The requirement's budget
at one column is 11,000 cycles a tile, and the bench's workload measured
9,810 (``signoff run --only bench`` on commit 12eed96). The locked throughput
goal of 7,000 cycles is the two-column budget, so it stays open in the pending
list with this reason.

Whether the mapping was the cause was tried too (T5, T6): synthesis with ABC in
place of the flow setting ``SYNTH_ARGS = -noabc`` gave 37,100 cells at one
column and 42,456 at two, within 1% of T3 and T1, with WNS +111.8 and +143.8 ps.
The size comes from the architecture (about 6,700 flops a lane at two columns),
not from the mapping, and the flow keeps ``-noabc``.
