.. ===========================================================================
.. b0_sizing.rst : A0 partitions timed to the B0 limits
.. ===========================================================================

===========================
B0 Sizing of the Partitions
===========================

1. Method
=========

The routed A0 database of each partition was timed with its own A0
parasitics and the B0 constraints (``constraints/LEVEL_b0.sdc``), which
raise hold uncertainty to 10 ps and lower data transition to 80 ps, with
``scan_en`` left free as in the flow's repairs (``make -f flow/b0.mk
b0-sizing``). The tables come from ``reports/b0_sizing*.txt`` in
``build/LEVEL_b0/LEVEL``. Free area is counted in bins of 10 x 10 um, with
fillers taken as free. Cells are counted without taps and fillers, as the
sign-off placement check counts them.

2. Results
==========

The misses of each partition at B0 and the ECO budget are listed below.

==================================  ==============  ==============
Figure                              Lane            Sequencer
==================================  ==============  ==============
Standard cells of A0                81,236          22,063
ECO budget, 4% of the cells         3,249           882
Nets over 80 ps, slow corner        121             0
Nets over 80 ps, fast corner        4               0
Worst data transition (ps)          98.1 (slow)     79.2 (slow)
Hold endpoints missing at 10 ps     0               0
Worst hold at 10 ps, fast (ps)      +5.1            +7.3
Worst hold at 10 ps, slow (ps)      +18.3           +23.1
Worst setup, slow (ps)              +1.6            +15.1
Free area in the rows (um2)         3,757           851
==================================  ==============  ==============

The sequencer meets B0 as it stands. Sign-off read its worst data
transition at 76.6 ps and its fast-corner hold at +12.2 ps with 5 ps of
uncertainty, which leaves +7.2 ps at 10 ps.

The lane's 121 nets sort into the classes below. Almost all are long
single-load wires behind small drivers, between x = 100 and 350 um, that is
in the west bank column and across the datapath to the east column.

=======================================  =====  =======================================
Class                                    Nets   Fix
=======================================  =====  =======================================
BUFx2, BUFx3, INVx1 to INVx3 drivers     71     resize the driver, buffer past 60 um
BUFx4 and larger drivers                 39     buffer the wire (50 to 115 um)
Logic gates                              11     resize in place
Wire of 50 um or more                    102    (of the above)
Fanout of one                            103    (of the above)
=======================================  =====  =======================================

The transition misses are 55 nets up to 85 ps, 32 up to 90 ps and 34 above.
Each bin that holds a driver has 18.5 um2 free in the median and 2.4 um2 at
least, room for a BUFx4 (0.117 um2) in every one.

3. Plan
=======

Transition is repaired by resizing weak drivers in place and buffering long
wires, to 5% under the limit (76 ps) because the rerouted nets are only
extracted afterwards. No endpoint misses hold at 10 ps, so hold cells are
added only where the ECO itself makes hold miss. At about two changed cells
a net, the lane needs some 250 changes, under a tenth of its budget, and the
sequencer a few. Hold buffers of A0 take 1.75% of the lane's cell area and
0.67% of the sequencer's, against the 7% limit.
