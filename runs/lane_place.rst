.. ===========================================================================
.. lane_place.rst : lane placement and routing room
.. ===========================================================================

======================
Lane Placement
======================

1. Runs
=======

Runs L2 to L4 placed the lane's later netlist (47,973 cells, 11,616 flops).
L2 asked the layout tool for high effort; no step's log shows the setting,
and the run came out worse than L3 at normal effort, so normal effort stays.
L3 ended each scan chain on the flop nearest its scan output, to shorten the
last stage, which is also timed in the functional mode. L4 is L3 with the
outline recomputed from the same netlist, which moved banks 0 and 1 by
2.16 um west. The slack moved by 43 ps with that alone:

=====  ==================  ========  ==========  ============================
Run    Change              WNS (ps)  TNS (ps)    Worst end
=====  ==================  ========  ==========  ============================
L3     chain ends by pin   -58.0     -1,798      MAC reduced partial sum
L4     banks 2.16 um west  -100.7    -4,287      store operand register
=====  ==================  ========  ==========  ============================

2. Paths
========

In L4, 180 ends miss. By unit, 115 are in the MAC, 35 are the store outputs
and 23 the operand register that drives them, and 7 are other outputs:

::

    g_operand[5].u_operand.u_operand.q[79]$_DFF_P_/D   785.68  880.47  -94.78 (VIOLATED)
    u_mac.u_products.q[641]$_DFF_P_/D                 793.82  875.58  -81.76 (VIOLATED)
    st_data[73] (output)                              230.30  270.87  -40.57 (VIOLATED)

The store operand register is loaded from the bank read mux in the middle
of the lane and drives the east pins directly, so the placer cannot put it
near both. A store output register of its own at the east end, as the
plan's floorplan has it, would take those 58 ends off; the load-to-store budget
has two cycles in hand. The MAC's partial product and reduction stages
miss by up to 82 ps with placement alone, which is logic depth for the
lane's RTL.

3. Routing room
===============

A trial global route of L4 overflows by 37,826 tracks, all on the layers
that run west to east:

::

    M2              300674        170475           56.70%             7 /  0 / 9327
    M4              383700        268603           70.00%             7 /  0 / 10420
    M6              261088        210261           80.53%             5 /  0 / 16863

The router puts 29% of the lane above what detailed routing can fill, with
the tightest spot at 281% near (166.4, 37.6) um.

The vertical layers M3 and M5 are 51% and 41% used. The lane is eight times
as wide as it is tall and carries its buses west to east, and at 73%
utilization after repair its horizontal tracks run out, worst over the east
macro of bank 1 at the edge of the datapath, where only M6 crosses a macro.
This is outside what placement settings can mend: the lane needs either
fewer wires along it (a store register at the east end, a narrower load
buffer read path) or a shape with more height, which changes the plan's
row structure and goes to review. It is listed as open.

4. Not checked
==============

No lane run has a clock tree or routes, and the hold figures are those of
ideal clocks.
