First placement of the top
==========================

Run T2 placed the top on the lane views written from run T1 (two columns,
chains not yet stitched). Placement itself was clean: worst setup slack
+227.6 ps at the slow corner, hold +1.6 ps at the fast corner, no overflow in
the global-route estimate (13.8% of the resources used), SLVT at 17.4%. The
flow's own gate after placement failed:

::

    FAIL check_setup: Warning: There are 32 unconstrained endpoints.   scan_out[0]   scan_out[10] ...
    check_placed: 1 failures

The lane's RTL drives ``scan_out`` with 0 until the flow stitches its chains,
so the lane's timing view had no arc to those pins and the top's
``scan_out[31:0]`` had nothing to time. The gate did its job. The fix was to
stitch the chains in the flow (four in each lane, three plus one in the top)
after global placement, so that the lane's views carry real ``scan_out`` arcs.

The same run showed one slew violation, ``rec_tuser[1]`` at 260 ps against the
250 ps limit.

The top's own logic came to 22,079 placed cells, near the ceiling of 24,000
and well above the estimate of 12,000. Almost 5,600 of its 7,000 flops are in
the four stations: a two-entry skid buffer of 290-bit records on the chain and
one record slot per lane.
