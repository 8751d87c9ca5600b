.. ===========================================================================
.. lane_congestion.rst : lane routing room and placed slack
.. ===========================================================================

==========================
Lane Routing Room
==========================

1. Starting point
=================

Run L6 placed the lane with 30,948 tracks of trial global-route overflow,
all on the horizontal layers (M2, M4, M6), and a setup WNS of -89.3 ps.
Runs L7 to L21 placed the same RTL to find the cause. Each changed one or
two settings against an earlier run, at four threads, and was judged at
placement by the trial global route of ``report_timing.tcl``. L7 to L21
used the LVT netlist of the synthesis script of commit ``0d19a5d`` (51,028
cells), except L10, which used the RVT netlist of L6 for comparison.

2. Cut through the bank columns
===============================

The nets that cross a vertical line through the inner macro of bank 1 in
L6 and L11 were counted from the placed DEF and traced back through
repeaters to their source:

::

    cut at x = 125 um (L11): 1,226 nets
      223 bank write multiplexer outputs      148 MAC product register
      130 load pipeline data                  192 macro read data
       80 mask shadow                          59 operand queues

Every bus of both west banks crossed the inner macro of bank 1, whose pins
faced away from the datapath, and the MAC and mask shadow spilled into the
bank columns. A macro blocks M1 to M4, so only M6 and the 13.9 um of rows
beside the macro carry these nets.

3. Runs
=======

The table below gives each run's change and its result. Overflow is in
tracks over capacity at placement.

=====  ====================================================  ========  ========  ========
Run    Change                                                WNS (ps)  TNS (ps)  Overflow
=====  ====================================================  ========  ========  ========
L7     LVT netlist, floorplan of L6                          -114.4    -3,372    72,507
L8     L7, west region sized to the load buffer, rows        -106.2    -2,199    45,821
       beside macros at 30%, M6 straps at 10.8 um
L9     L8, output registers held at their pins               -80.4     -1,129    29,941
L10    L9 with the RVT netlist of L6                         -83.2     -1,603    27,961
L11    L9, repair price of speed at 1                        -37.6     -521      30,370
L12    L9 without timing-driven placement                    -261.5    -58,873   25,927
L13    L11, every macro facing the datapath                  -180.2    -7,086    52,360
L14    L11, rows beside macros at 10%, pin gaps at 45%       -20.5     -274      44,773
L15    L11, density addon 0.10, route target 0.85            -13.7     -118      24,828
L16    L11, density addon 0.05, route target 0.70            -32.5     -531      37,409
L17    L15 without the sparse rows beside macros             -74.0     -1,526    23,991
L18    L15, every macro facing the datapath                  -16.8     -138      14,443
L19    L18, density addon 0.05                               -44.6     -2,025    16,513
L20    L18, south pins over 100 um instead of 60             -50.0     -620      10,426
L21    L20, macro pitch 15.12 um instead of 17.28            -154.4    -2,974    20,185
=====  ====================================================  ========  ========  ========

L12 shows that the repair buffers (20,000 cells in the other runs) are not
the cause: without them the lane still overflowed by 25,927 tracks. The
cause is the number of buses across the bank columns. With every macro
facing the datapath (L18), a bank's buses cross only the macros farther
out, and overflow fell by 42% against L15. The same turn without the
routability settings (L13) was worse, because the placer then filled the
bank columns with datapath cells. Spreading the command and summary pins
over 100 um of the south edge (L20) took the crowding off the datapath's
south rows. A narrower pin-side gap (L21) crowded the bank columns again.

A trial clock tree on L15 ended with setup +21.6 ps and hold +9.8 ps
(fast corner), latency 337 to 357 ps at the slow corner, and its global
route stopped on congestion.

4. Result
=========

The lane's settings are those of L20, with the fixes of the review of this
change (design review, section 5): only the store outputs' registers held,
the outermost east macro against the store end, no placer halo, M6 straps
back at 5.4 um. L22 placed the netlist of commit ``eee27c4`` (new MAC,
50,574 cells) on the outline generated from it (lane 387.504 x 47.520 um,
62.2% at start) with these settings:

::

    setup_wns_ps -2.7   setup_tns_ps -2.7   hold_wns_ps 4.3
    cells 80736   utilization 72.5   route_overflow 9722
    Tightest area (143.6, 28.5) (145.9, 30.8) um: 136% of what detailed
    routing can fill; 22.5% of the die is above 100%.

The overflow is that of the platform's capacities. With a quarter of M2
and M3 and a tenth of M4 to M6 held back, which the lane's routing stage
uses, the placement of L20 overflowed by 70 tracks. One run that grouped
the bank input drivers into a region between the bank columns could not be
placed, since the placer then counts the region's area apart from the rest
and the density exceeded 1.

The change of macro orientation departs from the plan's facing pairs and
is entered in the design review.
