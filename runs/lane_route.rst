.. ===========================================================================
.. lane_route.rst : lane clock tree, routing and sign-off
.. ===========================================================================

=====================================
Lane Clock Tree, Routing and Sign-off
=====================================

1. First route
==============

Run L22 (``lane_congestion.rst``) was taken through the clock tree, global
route and detailed route with the stages of ``flow/flow.mk``. The clock
tree and its repair ended with setup -16.6 ps and hold +15.6 ps at the slow
corner, and global routing with the lane's own capacities left 73 tracks of
overflow. Detailed routing went from 25,351 violations to 2,333 and then
stopped, because three starts in a row gained nothing. The extraction then
refused the layout (641 opens and shorts), so no final report was written.

The violations left were counted by kind and place:

::

    456  Metal Spacing  M4  macro and net   x 310 to 370 um (east macros)
    306  Short          M4  net and supply  x 310 to 370 um
    266  EolKeepOut     M2  net             x 220 to 260 um (datapath)
    151  Short          M6  net             x 140 and 310 to 350 um

The east macros stand plain (R0) with their pins on their west edge, and
the west macros mirrored (MY). M5 tracks lie 0.012 um past every multiple
of 0.048 um, and the macros' origins lie on that multiple. A mirrored
macro's pin column then ends 0.004 um short of a track, and the access via
lands beside the macro. A plain macro has a track in the middle of its pin
column, and the via there reaches the macro's M4 supply bars, which start
0.048 um inside its edge.

2. Fix and runs
===============

The table below gives the runs that followed.

=====  ==============================================================  ==================================
Run    Change                                                          Result
=====  ==============================================================  ==================================
--     L22's global route with the plain macros 0.016 um east          1,873 violations after two rounds,
                                                                       none at the macros
L23    the same shift in the floorplan                                 placement redrawn: WNS -85.3 ps,
                                                                       overflow 20,454; route stopped
                                                                       near 9,000 violations
L24    L22's floorplan, shift just before detailed routing, and a      0 violations, final database
       40 minute budget of new starts for the router                   and GDS
L25    L24 with partition pins 0.4 um long                             placement redrawn; 360 to 890
                                                                       violations after 15 minutes, stopped
=====  ==============================================================  ==================================

A change of 16 nm in one macro column redrew the whole placement of L23,
and longer pins redrew L25's. The lane's placement is that sensitive to
its inputs, so the pin-access move is made by ``macro_pin_access.tcl``
before detailed routing, after placement, and the lane keeps short pins.
With a time budget the router goes on with new starts while they gain, and
in L24 it reached 0.

3. Routed lane
==============

The flow's final report of L24 (commit ``3bb5172``, netlist of commit
``eee27c4``) gives the figures below, with parasitics extracted for each
corner.

===================================  ============
Figure                               L24
===================================  ============
router violations, antenna           0, 0
setup, slow corner, func             +6.2 ps
hold, slow and fast corner, func     +24.9, +8.3 ps
clock latency, slow (registers)      313 to 361 ps
clock latency, slow (macros)         326 to 343 ps
clock pin slew, worst                42.8 ps
cells, utilization                   86,587, 77.1%
===================================  ============

The whole sign-off run on L24 is reported in ``runs/README.rst`` and its
misses in ``signoff/pending``.
