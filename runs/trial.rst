Trial netlist
=============

Runs T7 (lane) and T8 (top) are the trial netlist: the full design, one linear
column, every flop a scan flop stitched into chains, clock gates in, both
levels through detailed placement on the planned floorplan. They were made by
``make lane-place lane-abstract top-place`` and ``make lane-report top-report``
on the checkout of the commit named in the README.

==========================  ====================  ====================
figure                      lane (T7)             top (T8)
==========================  ====================  ====================
cells (taps, ties aside)    37,649                23,956
flops                       6,252                 7,084
cell area                   5,398 um2             4,183 um2
die                         117.9 x 118.8 um      507.2 x 267.8 um
utilization                 55.2%                 21.9%
LVT / RVT / SLVT            25.0 / 55.3 / 19.7%   42.0 / 36.9 / 21.2%
setup WNS, slow             +110.2 ps             +132.8 ps
hold WNS, fast              -5.3 ps               -18.9 ps
global route estimate       22.9%, no overflow    14.5%, no overflow
channels, spine                                   10.368 um, 25.920 um
==========================  ====================  ====================

Lines from the reports::

    setup worst slack 110.2 ps, TNS 0.0 ps (slow)
    utilization 55.2% (5398.4 um2 of cells over 9785.2 um2 free)
    channels of the lower row, west to east: 10.368, 10.368, 10.368 um
    setup worst slack 132.8 ps, TNS 0.0 ps (slow)

Timing is with ideal clocks, scan flops and clock gates, 5% OCV, 10% on the
SRAM and 30 ps of setup uncertainty. The lane's worst paths all stay inside
the scan unit, from the mean FIFO's slot flags into the dividers' remainder
registers, at 8 to 10 gate levels. The plan's 40 ps of setup margin for the
ECO is there at placement; the clock tree and routing will take some of it.

The hold misses are before any hold repair. In the lane they are SRAM address
pins against the macro's 50 ps hold time; hold repair after the clock tree is
meant to fix them and has not been run on this database. In the top
the one miss is ``scan_in[35]`` into the first flop of the ``clk_cfg`` chain,
because the constraints time all scan inputs against ``clk_core``.

Scan: the lane has four chains of 1,563 flops, the top three chains of 2,324
``clk_core`` flops and one of 112 ``clk_cfg`` flops. The reset synchronizers
stay out of the chains. ASAP7's scan flop has only an inverting output, so the
data inverts at every stage. The shift simulation through the chains has not
been run yet.

The top's timing-driven global placement diverged (GPL-0305) once the chains
were in, with and without routability mode, and converged without it. The top
is placed without timing-driven mode, which its +132.8 ps allows.

Port buffers: repair never touches the net between a port and its buffer, and
the placer had put ``rec_tuser[1]``'s buffer 133 um from its pin (260 ps of
slew against the 250 ps limit in T2). The flow now moves every port buffer next
to its pin after global placement; the farthest is 6.7 um away and no slew
violation is left.

Not run: clock tree, routing, extraction, any whole sign-off run, the scan
shift and four-state simulations. The pictures are ``make pictures`` output,
reduced to 16 colours with ImageMagick's ``convert`` for the repository.
