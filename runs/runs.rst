Runs
====

Each row is one flow run. WNS and TNS are setup at the slow corner, hold is
the worst hold slack at the fast corner, both in ps and with ideal clocks
before the clock tree. Overflow is the global-route estimate after placement.
Area is the standard-cell area in um2 (macros aside). Cells leave out taps and
tie cells. No run has reached detailed routing, so there is no DRC count yet.

=====  =====  ========================================  ==========  =======  =====  ======  ========  ======  ======
run    level  what changed                              stage       WNS      TNS    hold    overflow  cells   area
=====  =====  ========================================  ==========  =======  =====  ======  ========  ======  ======
T1     lane   first full-size lane, two columns         placed      +113.1   0      -7.5    0         42,480  6,053
T2     top    first top, on T1's views                  placed [1]  +227.6   0      +1.6    0         22,079  3,841
T3     lane   one column                                placed      +119.9   0      -6.9    0         37,524  5,388
T4     lane   three columns                             placed      +94.4    0      -5.4    0         47,114  6,655
T5     lane   one column, synthesis with ABC            placed      +111.8   0      -9.0    0         37,100  5,347
T6     lane   two columns, synthesis with ABC           placed      +143.8   0      -7.0    0         42,456  6,010
T7     lane   one column, scan chains stitched          placed      +110.2   0      -5.3    0         37,649  5,398
T8     top    on T7's views, chains stitched            placed      +132.8   0      -18.9   0         23,956  4,183
=====  =====  ========================================  ==========  =======  =====  ======  ========  ======  ======

[1] The flow's gate after placement failed on 32 unconstrained ``scan_out``
ports (record: first placement of the top).

T1 and T2 ran on the flow of commit e5a1317 with the RTL of b56ca1d; T3 to T6
on copies of that checkout with only the column count or the synthesis setting
changed (record: sizing); T7 and T8 on the flow and RTL of the commit that
added scan stitching (see the README for the commit).

Records
-------

* Sizing the linear unit (T1, T3 to T6): why ``LINEAR_COLUMNS`` is 1.
* First placement of the top (T2): the gate on unconstrained scan outputs.
* Trial netlist (T7, T8): the placed figures of both levels.
* Bench, mutants and coverage: the survivors and why they stand.
