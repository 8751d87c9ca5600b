.. ===========================================================================
.. top_route.rst : top clock tree, routing and final database
.. ===========================================================================

==========================================
Top Clock Tree, Routing and Final Database
==========================================

1. Run
======

The top was taken from placement through the clock tree, global and
detailed routing to the final database and GDS with
``make -f flow/flow.mk LAYOUT_THREADS=8 final-vector_unit``, over the
partitions' views written from their routed databases (lane L24,
sequencer S6). The whole flow from the netlist takes about 4 minutes.
The table below compares the first tree built on the routed views with
the final database. The first column is the tree stage of the stock hooks,
the second the tree stage of the top's own hooks, and the third the flow's
report on extracted parasitics.

================================================  ===============  ===============  ===============
Figure                                            Tree, stock      Tree, own hooks  Final
================================================  ===============  ===============  ===============
Setup, slow corner (ps)                           +33.1            +17.8            +19.1
Hold, slow and fast corner (ps)                   +23.5, +5.5      -6.4, -21.8      +17.3, +13.0
Hold in the shift mode, slow and fast (ps)        --               --               +17.3, +13.0
Top flops, latency at slow (ps)                   479 to 530       524 to 566       477 to 514
Partition registers, mean at slow (ps)            488 to 516       501 to 530       479 to 502
Top flops against their partition (ps)            -34.5 to +35.8   -5.0 to +45.6    -20.1 to +27.0
Clock pin slew, worst (ps)                        53.6             62.7             47.6
Router violations, antenna violations             --               --               0, 0
================================================  ===============  ===============  ===============

Hold at the tree stage is low because the nets on partition pins are kept
from repair until global routing. The partitions are set 20 ps ahead of
the top flops at the tree stage (section 2.3), so the offsets there lean
late by that much. The slew of 62.7 ps is that of the placement estimate.
The partition registers' mean is the latency at the partition's clock pin
plus the mean of the min and max clock tree path of its view.

2. Causes and Fixes
===================

2.1 Views Written from a Placed Partition
-----------------------------------------

The first tree gave latencies of 177 to 536 ps, a leaf slew of 876 ps at
lane 2's clock pin and hold of -54 ps (slow) and -16 ps (fast). The lane's
views had been written again from its placed database at 03:06, after it
was placed anew, and before its routed views were written at 03:45. Such
a view has a clock tree path of 0 ps, and its clock pin carries the whole
clock net of the lane:

::

    pin("clk") ... capacitance : 1172.3627;
    timing_type : max_clock_tree_path;  values("0.00000");

The tree therefore drove 1,172 fF from one leaf, and balanced the top's
flops to the lane pins with no latency behind them, 330 ps later than the
lanes' registers. The minimum of 177 ps was the sequencer's clock pin,
which the tree's figures count as a register. With the routed views the
leaf slew fell to 53.6 ps.

``flow/scripts/top_cts_prepare.tcl`` now stops the tree stage when a view
of either partition has no clock tree path at a corner. It was seen to stop
on a copy of the lane's slow view with the tables set to 0.

2.2 Latency Against the Partitions
----------------------------------

The tree's own figures count partition clock pins with the top's flops.
``flow/scripts/top_clock_figures.tcl`` reports the top flops alone and, for
each partition, the mean latency of its registers and the offset of every
top flop that exchanges data with it through logic alone. The figures are
written after the tree (``4_cts_top.txt``) and on the extracted final
database (``6_final_top.txt``) in ``build/vector_unit/reports``.

2.3 Partition Clock Pins
------------------------

The tree builder lines up the latest register of each partition, which is
the max clock tree path of its view, and not their mean. The views give
the figures below at the slow corner.

=========  ==================  ==================  ======
Partition  Min path (ps)       Max path (ps)       Spread
=========  ==================  ==================  ======
vlane      291 to 311          358 to 378          66
vseq       306 to 326          323 to 343          17
=========  ==================  ==================  ======

The sequencer's pin thus came out 30 to 36 ps after the lanes' pins, and
its registers 21 to 48 ps after the top flops that feed it: -34.5 ps at the
tree and -48.1 ps in a routed trial. The routed trials also showed that
extraction takes 20 to 27 ps more off the top's 15 levels of buffers than
off the four to six levels to the partition pins.

``flow/scripts/top_cts_repair.tcl`` therefore aims each partition 20 ps
ahead of the mean of the top flops. A partition that lies more than 10 ps
later than the aim has the buffer that drives its clock pin fed from a net
further up the tree, at the level that brings it nearest the aim, as long
as the slew at that buffer stays under 50 ps. In the final run the
sequencer lay 12.1 ps late, and the next level up would have put it
20.3 ps early, so the tree was left as built. On the placement of the
trial that gave -48.1 ps, one level up took the sequencer from 26.9 ps
after the other partitions to 0.6 ps before them, and its routed offsets
to -21.6 to -6.5 ps.

2.4 Pin Access
--------------

Global routing on the first routed views stopped because the router found
no access to 18 pins of each lane (73 in all). The abstracts grew edge
shapes to merge, and covered the pins themselves: the lane's ``ld_data[10]``
lies under an M4 obstruction 5.5 um tall along the west edge. Abstracts
written with their edge shapes as drawn (commit ``31c6d98``) routed the top
in a trial with 0 violations, and are the views of the final run.

2.5 Scan Ports
--------------

The scan ports are false paths in the functional constraints, so the flow
repaired no hold on them, and a sign-off trial missed hold in the shift
mode at ``scan_in[36]`` by 10.1 ps (fast) and 5.7 ps (typical). The hold
side of those false paths is now taken back after the repair at the tree,
and the constraints written for the later stages keep it.

Ports wired straight to a partition pin are kept from buffering with the
other crossing nets, so in one trial ``scan_in[30]`` reached lane 3 with no
buffer, which the sign-off check of port buffers fails. Each of the 72 scan
ports wired so gets a buffer at the port after the tree.

2.6 Scan Enable
---------------

``scan_en`` has a buffer tree in the final database: 298 buffers in 28
levels, at most 16 loads on a buffer, for 2,015 loads (every top flop, the
clock gates and the five partitions). The worst slew at a scan enable pin
is 57.6 ps in the shift mode. The tree is deep because repair built it for
slew alone, which does no harm to a static mode pin.

3. Sign-off Check
=================

``signoff run signoff/vector_unit.toml --only slack,clocks,electrical,routing,drc``
was run on ``build/vector_unit/final.def``. The slack and electrical
checks passed, and the run was stopped in the routing check after 21
minutes, when it held 10 GB beside a whole sign-off run of the top on the
same database. The clocks check then ran alone and passed. The figures are
given below.

==============================  ================================
Check                           Result
==============================  ================================
slack                           36 of 36 items pass
electrical                      13 of 13 items pass
clocks                          16 of 16 items pass
setup, func, SS / TT / FF       +22.7 / +173.4 / +225.9 ps
hold, func and shift, SS        +19.0 ps
hold, func and shift, TT / FF   +16.1 / +13.7 ps
clock skew, port skew           36.5 ps, 13.7 ps
clock slew (typical)            35.6 ps
clock latency (SS)              492 ps
routing, drc                    not judged here
==============================  ================================

The flow's own check of the final database found 0 router violations, 0
antenna violations and every net routed.

4. Not Checked
==============

The routing and drc checks of sign-off were not run to the end on this
database. In a trial on the same views the routing check ran out of time
in one tile after 30 minutes. The aim of 20 ps ahead rests on two routed
trials, and each move of a partition pin changes its latency by one level
of buffers, 20 to 40 ps. The stage stamps of the flow do not cover the
top's hook scripts, so a change to one of them alone does not make the
tree stage run again.

5. Run T15
==========

T15 placed, routed and finished the top anew over the routed views of the
lane L27 and the sequencer S6, with the flow of T14, in about ten minutes.
The flow's final report gives 0 router and 0 antenna violations, setup
+25.0 ps at the slow corner, hold +10.2 ps, 16,154 cells and 72.0%
utilization. Its whole sign-off run (``runs/README.rst``) passed 26 checks
and failed routing (a time-out in tile 17, as in T14), drc (three via
pairs where partition edge pins meet the top's wiring) and levels (the
partitions' own runs were not yet on record; the check passed alone
afterwards).

6. Run T16
==========

6.1 Abstracts with Their Own Wires on the Edge Pins
---------------------------------------------------

T15's three via faults, and the routing check's markers seen in its time-out
run, had one cause: the partitions' abstracts drew the partition's own
wires on an edge pin as obstructions of no net, the pin's own shape
included, and left every cut layer out. The checker then read a foreign
shape where the top's wire ends on the pin (469 end-of-line keep-out
markers in the first third of the die, all against ``u_lane*`` and
``u_seq``), and the top's router, which saw no cut, dropped a V4 or V5 on
a pin 24 nm beside the partition's own.

The views step now writes, for each signal pin, the partition's own shapes
on M3 to M6, cuts included, that join the pin within the 2 um band along
the edge, and moves them into the pin; obstruction rectangles that those
shapes cover are dropped (``flow/scripts/edge_pins.py``). The lane's
abstract gained 5,171 shapes on 497 pins and lost 1,240 of 231,935
obstruction rectangles; the sequencer's 2,799 shapes on 241 pins and 646
of 81,574. The partitions' databases, GDS and timing views are unchanged.

T16 is the top placed, routed and finished anew over these views, with
the flow of T15, in about four minutes:

==============================  ===============  ===============
Figure                          T15              T16
==============================  ===============  ===============
router and antenna violations   0, 0             0, 0
setup, slow corner              +25.0 ps         +21.3 ps
hold, worse corner              +10.2 ps         +10.5 ps
cells                           16,154           16,123
clock latency, slow, mean       440.3 ps         467.7 ps
V4 or V5 pairs under 33 nm      2 and 2          0 and 0
==============================  ===============  ===============

The last row is a probe of the merged GDS: the 33 nm space of V4 and V5
alone, over the whole die, in KLayout. It found one V5 pair more on T15
than sign-off's drc did, since that check samples windows.

6.2 The Routing Checker's Own Reading
-------------------------------------

The routing check runs the checker of the open router over the whole die
in strips, one thread each. Run by hand on T16 in twelve strips side by
side (75 minutes), it left 53 markers and none against a partition. 51 are
each on one net alone (14 nets): metal spacing, end-of-line spacing and
keep-out on M2, M3 and M5, and min width on M5 and M6. Two are corner
spacings on M3 between ``net1552`` and two neighbours.

A probe that builds each marked net's wires and patches from the DEF (vias
left out) finds 49 of the 53 marker boxes inside the net's own wire. For
``net6518``, a V4 and a V5 stand 52 nm apart on M5, their M5 enclosures
leave 2 nm between them, and the net's M5 wire covers both and the gap; the
checker marks the gap. A patch drawn over such a gap, in a copy of the DEF,
and a copy with the net's patches taken out, both left the marker where it
was, and the layout tool's own check of the same database finds no
violation. These 49 are the checker's reading, not the drawn metal.

The other four are not explained so, and may be real by the technology
LEF's rules; the kit's DRC deck was not run at their places (sign-off's drc
samples 230 of 1,148 windows, and these places were not looked up among
them). Two are corner spacings at x = 401.0 um in the channel east of lane
1: the top end of ``net8493``'s M3 via enclosure, and the bottom end of
``net8540``'s, stand 18 nm from ``net1552``'s straight M3 wire, and the
LEF's convex-corner rule on M3 asks 20 nm. Two are end-of-line keep-outs on
M3 of ``net11567`` (at 400.97, 66.83) and ``_02559_`` (at 401.00, 99.81),
outside their nets' wires. No repair of these four was made. All 53 stand
under one item in ``signoff/pending``.

6.3 Drop with the Partitions' Current
-------------------------------------

With the partitions' own runs on record, the top's drop check counts each
lane at the 97.7 mW of its run and the sequencer at 6.46 mW (T15's run had
counted neither, and read 0.45%). The check draws each partition's whole
current at one node in its middle: on T16 the four lane nodes read 37.3 to
38.1 mV (5.44%) on VDD and 34.8 to 35.6 mV on VSS, the sequencer's node
2.4 mV. Of the other 937,679 nodes the worst read 5.70 mV (0.814%, at a
hold buffer in the north-west corner) on VDD and 3.33 mV (0.475%) on VSS.
A lane draws its current through the V6 stacks at every M7 crossing of
its M6 supply straps, not at one point, so the project's own drop check
(``scripts/check_ir_blocks.py``, ``make check-ir``) adds the worst node
outside the partitions to the worst drop inside a partition from its own
run: 1.509% on VDD and 1.170% on VSS against 2%. This is an estimate, not
a solve with the partitions' current spread over their pins. The check
feeds the grid over the top's M9 supply pins along their whole length; the
bump points that ``flow/scripts/power_sources.tcl`` writes are not read by
the sign-off settings.

7. Run T17
==========

7.1 The Routing Checker's Tiles
-------------------------------

None of the nets named in section 6.2 was drawn by the repair after
detailed routing. Between the global route and the final database that
repair resized 469 cells and added 541, which touch 1,034 nets, and
``net1552``, ``net6518``, ``net8493``, ``net8540``, ``net11567`` and
``_02559_`` keep the same cells, pins and masters throughout. Their wires
come from the main detailed route, as the lane's and the sequencer's do.

The difference lies in how the checker was run. It checks the die in
square tiles of seven global-routing cells and reports false markers at
the tiles' edges. The reading of section 6.2 took the DEF's own cell grid
of 0.57 um, so its tiles were 4 um wide. The sign-off check sets cells of
17/7 and 21/7 um, runs the checker once with each, and leaves edge markers
out. The same window of T16 (x 390 to 410 um, y 55 to 110 um), read three
ways:

==========================  ===================================
Cell grid of the checker    Markers
==========================  ===================================
DEF's own, 0.57 um          10, on ``net11567`` and ``_02559_``
17/7 um                     0
21/7 um                     5, on ``_02559_`` alone
==========================  ===================================

The markers are 2 nm gaps between two via enclosures on M3 that lie inside
one 33 nm wire segment of the same net (``_02559_`` runs
``NEW M3 ( 401013 99819 ) ( * 99852 )`` between a V2 and a V3). The kit's
DRC deck, run on a 10 um window of the merged GDS around each of the two
places, reports nothing within 1 um of ``_02559_``'s marker, and two
M4.S.5 edges 0.7 um west of ``net11567``'s, a parallel-run rule that
sign-off counts among those that stock blocks break too and does not
judge. The routing row of ``signoff/pending`` was taken out, and the
sign-off routing check of T17 (section 7.3) decides.

7.2 Drop at the Bumps
---------------------

The sign-off settings now feed the top's drop check at the bumps: a point
every micrometre along each M9 strap of the rail under each 16 um pad, in
``signoff/vector_unit.sources.toml``, generated by
``flow/scripts/power_sources.tcl`` (``make -f flow/flow.mk
power-sources``). The project's drop check (``scripts/ir_top.tcl``,
``scripts/check_ir.py``, ``make check-ir``) solves the same grid with
each partition taken out and its current drawn by loads every 2.7 um along
its M6 supply pins, the top's own cells at the power of the top's sign-off
run. Fed at the bumps, the mesh of T16 (M8 and M9 at 12.8 um pitch) read
3.175% on VDD at lane 0's pins in the die's north-east corner, beyond the
last row of VDD bumps, against 2%. T17 halves the M8 and M9 pitch to
6.4 um, with the width and spacing of 1.6 um that the deck has passed,
and keeps M7 and the via pitches (Floorplan, section 7.2).

T17 is T16's netlist placed, routed and finished anew with this grid:

==============================  ===============  ===============
Figure                          T16              T17
==============================  ===============  ===============
router and antenna violations   0, 0             0, 0
setup, slow corner              +21.3 ps         +38.5 ps
hold, worse corner              +10.5 ps         +12.0 ps
placed setup, overflow          +5.9 ps, 8       +5.6 ps, 8
cells                           16,123           16,456
==============================  ===============  ===============

7.3 Edge Pins Under the Partition's Obstruction
-----------------------------------------------

T17's sign-off run was stopped after 27 minutes, once the first of the
routing check's strips (x below 121.8 um, tiles of 17 um) had ended with
two markers:

.. code-block:: text

   violation type: Short
           srcs: net:_03804_ inst:u_lane3
           bbox = (16.8850, 48.9520) - (16.9390, 48.9840) on Layer M6
   violation type: Min Width
           srcs: net:clknet_0__02903_
           bbox = (3.7440, 65.9720) - (3.7620, 65.9840) on Layer M3

Every check that had ended by then passed (among them lock, equivalence,
placement, parasitics, electrical, slack, grid, crossings, bench, coverage
and LVS), and the drop check read the lanes' one node as in section 7.2.

The short lies on the lane's pin ``ld_data[121]``. Its M6 wire joins the
pin within the 2 um band along the edge and runs on to 9.82 um, and the
views step had moved the whole wire into the pin. Beyond the band the
abstract closes M6 with one obstruction from 2 um inwards, so the pin ran
6.5 um under it, and the top's router put its V6 there (x = 6.54 um in the
lane). The metal is the lane's own wire of that net, and LVS of the merged
GDS passed, but the checker reads the via against the obstruction. Of the
lane's edge-pin shapes 151 on 148 pins ran past the band, and so did some
of the sequencer's. The views step now cuts every such shape back to the
band, keeps a cut only where it lies wholly inside, and joins to the pin
each obstruction rectangle inside the band that overlaps the pin's
shapes, which is the pin's own metal; this also ends the partial overlaps
listed for T16 (``flow/scripts/edge_pins.py``).

The min-width marker sits on a router patch of a clock net's tapered M3
end (``RECT ( -9 8 9 20 )`` on a 3 nm segment beside a V3). The checker,
run by hand on the window x 0 to 30 um, y 40 to 80 um of T17 with tiles of
21 um, finds neither marker there.

7.4 Sign-off of T18
-------------------

T18 is T17 placed, routed and finished anew over the new views (setup
+38.4 ps, hold +11.3 ps, 0 router violations; placed setup +41.3 ps with
no overflow at the trial route). Its whole sign-off run (commit
``b6b1fba``, 102 minutes with eight jobs) gave SIGNOFF OPEN: 28 checks
passed and the drop check stays open on its ``tool:`` items (section 7.2;
``runs/signoff_excerpts.rst``, section 8).

The routing check ran the checker over three strips with tiles of 17 um
and again with tiles of 21 um. The first reading left 28 markers and the
second 32, and no marker stood at the same place in both, so the check
passed. Each of the 28 of the first reading was also read by hand with
21 um tiles in a window around it, with none found. Of the second
reading, 24 lie on one row at y = 210.9 um, less than 1 um from a tile
edge at 210.0 um. As no marker was left, no net was marked, and no ECO
stage that routes marked nets again was written; the stage that the
checker's first reading on T16 called for would have re-routed nets
whose markers sign-off leaves out.

The project's own checks were run again on T18: flat timing across the
levels (setup +1.6 ps, hold +10.1 ps, both inside the lane), the
cross-level figures, the scan shift and reset simulations, and the
two-step equivalence check, all passing (6 minutes).
