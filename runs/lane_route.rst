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

4. Clock transition and supply drop of the routed lane
======================================================

The whole sign-off run of L24 failed on two figures: one clock buffer input
behind a clock gate at 101.8 ps of transition at the slow corner (limit 100
in the constraints' data limit, and 60 for clock nets in the
specification), and a static drop of 1.24% on VSS and 1.005% on VDD
(limit 1%). The reports gave the causes:

* The clock nets over 60 ps were all inside gated subtrees. Each lane
  clock gate drives a whole datapath register, whose flops lie over up to
  307 um of the lane (``u_mac.u_products``: 1,620 flops). The tree builder
  hung one subtree below each gate and bridged up to 89 um between two of
  its cells; the estimate at the tree gave 40 to 50 ps on these nets, and
  the routed wires, which go round the bank columns on M5 and M6, gave 60
  to 102 ps. The main tree's nets of the same length stayed at 40 ps.
* The worst VSS nodes (8.7 mV) lay in the pin gaps of the east bank
  columns, on the far side from the gap's only VSS strap, 4.4 to 5.1 um
  away over 0.018 um rails; the worst VDD node was a macro with one VDD
  strap over it. A trial of the extra straps on the placed lane, with the
  layout tool's own drop analysis, took the gap's worst VSS node from 2.7
  to 1.0 mV and the macro's VDD drop from 7.8 to 4.2 mV.

Both fixes act after placement, which stays as in L22 (section 2 shows how
widely the lane's placement moves with its inputs).

=====  ==============================================================  ==================================
Run    Change                                                          Result
=====  ==============================================================  ==================================
L26    L24 from its placement, with the tree builder's longest way     tree latency 369 ps against the
       between two cells of a tree at 45 um, and the extra straps      330 ps target; 3 router shorts
                                                                       at the south pins among input
                                                                       hold buffers; not kept
L27    L24 from its placement, with every clock gate whose flops span  tree latency 331 ps, 0 router
       over 50 um copied once for each 50 um band, and the extra       violations, worst clock
       straps                                                          transition 56.9 ps
=====  ==============================================================  ==================================

The commit that brought L27's scripts (``cd6ca62``) calls the run L25 in
its message; L25 is the run with long pins above. Its flow's final report
gives the figures below.

===================================  ============  ============
Figure                               L24           L27
===================================  ============  ============
router violations, antenna           0, 0          0, 0
setup, slow corner, func             +6.2 ps       +1.6 ps
hold, worse corner, func             +8.3 ps       +10.1 ps
clock latency, slow (registers)      313 to 361    317 to 348 ps
clock latency, slow (macros)         326 to 343    320 to 337 ps
clock pin slew, worst                42.8 ps       56.4 ps
clock transition, worst (any pin)    101.8 ps      56.9 ps
cells, utilization                   86,587, 77.1  81,236, 75.5%
===================================  ============  ============

The clock transitions are those of the slow corner on the flow's extracted
parasitics, read for every input pin of every clock net. L27 has 5,351
fewer cells than L24: 4,118 fewer hold buffers (2,587 against 6,705),
1,543 fewer rebuffers and 271 fewer clock buffers, with 97 more clock
gates.
