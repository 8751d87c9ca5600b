.. ===========================================================================
.. floorplan_first.rst : first floorplan and placement runs
.. ===========================================================================

==============================
First Floorplan and Placement
==============================

1. What was run
===============

The first runs took each level through floorplan, power grid, pin placement,
scan swap, stitching and placement with the flow's stock settings for
everything this project does not set. Three faults stopped or skewed them
before run L1 reached placement.

2. Faults and fixes
===================

The stock macro placement step, run after the bank macros were placed and
locked, still drew soft blockages of its default halo (up to 7.3 um) round
every macro. They took a third of the lane's rows away from the placer,
which saw 8,787 um2 of free area and a density floor of 0.85. The halo is
now set to the row keep-out of 1.08 um, which left 12,690 um2 free and a
density floor of 0.65 in run L1.

The detailed placer refused the 1,173 tap and end cells that stood under
the partial blockages that hold free sites near the macro and partition
inputs, because it takes such a blockage as hard.
The blockages are now removed after global placement
(``flow/scripts/release_keepouts.tcl``), when their work is done.

The top netlist instantiates the partitions with their parameter, which the
layout tool's netlist reader refuses. The
flow now strips parameter lists from instance lines when it copies a
netlist in; the hardened partitions take no parameter at the top.

3. Result
=========

Run L1 placed the lane at 71.0% utilization (62.5% at the start) with a
setup WNS of -49.8 ps. Its worst ends are the MAC's product and fraction
registers (-49.5 ps) and the store outputs, which leave the lane through
the operand register in the middle of the lane (``st_data[46]``, -49.8 ps,
six repeaters over about 190 um). Both were reported to the lane's RTL.
