.. ===========================================================================
.. b0_eco.rst : B0 transition and hold ECO of every level
.. ===========================================================================

====================================
B0 ECO of the Partitions and the Top
====================================

1. Run
======

The B0 ECO was applied by ``flow/eco/b0_repair.tcl`` to copies of the
routed A0 databases of the lane (L27) and the sequencer (S6), in
``build/vlane_b0`` and ``build/vseq_b0`` (``make -f flow/b0.mk b0``). The
A0 results were copied there and were not rebuilt. Each database was read
with its own A0 parasitics and the B0 constraints. Fillers were removed,
transition was repaired to 76 ps (5% under the 80 ps limit) and hold to the
10 ps uncertainty, new and resized cells were placed with every other cell
locked, and the touched nets were routed again. The layout tool's repair
on extracted wires then ran up to six rounds with the same targets (runs
L28 and S7). The clock tree's cells and nets and the macros were kept out
of every repair. The lane took 205 s from its A0 copy to the final report,
and its three timing views another 15 s, with six threads.

The figures below are from the flow's final report of each level, on the
extracted wires, with the B0 constraints.

==================================  ===========  ===========  ===========  ===========
Figure                              Lane A0      Lane B0      Seq. A0      Seq. B0
==================================  ===========  ===========  ===========  ===========
Setup, slow, func (ps)              +1.6         +0.5         +15.1        +15.1
Hold, fast, at 10 ps (ps)           +5.1         +5.1         +7.3         +7.3
Hold, slow, at 10 ps (ps)           +18.3        +19.7        +23.1        +23.1
Pins over 80 ps transition          198          0            0            0
Router violations                   0            0            0            0
Cells                               81,236       81,480       22,063       22,065
Cell area (um2)                     11,555.1     11,574.1     2,780.2      2,780.4
SLVT share                          8.00%        8.00%        10.08%       10.07%
Hold buffer area                    1.75%        1.75%        0.67%        0.67%
==================================  ===========  ===========  ===========  ===========

The changes against A0 are counted by ``b0_repair.tcl`` in
``reports/b0_eco.txt``, as listed below.

==========================  ==============  ==============
Change                      Lane            Sequencer
==========================  ==============  ==============
Cells added                 244             2
Hold cells added            0               0
Cells resized               205             0
Cells moved                 44              0
Cells removed               0               0
Share of the A0 cells       0.61%           0.01%
Nets routed again           557             4
==========================  ==============  ==============

Macros, pins and the die are the same in the A0 and B0 DEF files.

2. Hold padding and detours
===========================

The first run repaired hold with a margin of 2 ps. No endpoint missed hold
at 10 ps, but the repair padded the 3,638 endpoints that met it narrowly,
with 1,133 hold buffers. Their 2,882 touched nets overflowed the lane's
global routes, and the incremental route moved 413 untouched nets around
the congestion. Nets that had run straight came back up to three times as
long (``net40558``, 6.6 to 21.7 fF), and a register file write path lost
91 ps:

::

    1     22.21  127.15   60.95 1080.22 ^ load_slew41135/Y (BUFx3_ASAP7_75t_R)
    1      8.00   79.26   96.05 1176.27 v rebuffer36954/Y (INVx2_ASAP7_75t_L)
                                -89.34   slack (VIOLATED)

Hold is now repaired only at endpoints that miss it, and a repair on the
extracted wires follows the route. After the first route the lane read
-74.9 ps of setup with 81 pins over the margin. The repair on extracted
wires closed setup in two rounds and transition in six (setup -38.3, +0.6,
+0.6, +0.5, +0.5 ps). It puts back the cells of a round whose route leaves
violations, and did so once.

3. Sign-off
===========

The sequencer's B0 configuration was first run whole without
``--record`` (34 minutes, ``-j 2``), and every check passed but
``record``, which then had no row of ``vseq_b0``. The ECO was then run
again in the main build folder from its A0 copy, with the same DEF to the
byte, and the whole configuration run once more with ``--record``
(``signoff run signoff/vseq_b0.toml --out build/signoff/vseq_b0 -j 2
--record``, commit ``a9d534f``):

::

    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its figures are listed below against A0's sign-off (run S6).

============================  ===============  ===============
Figure                        S6 (A0)          S7 (B0)
============================  ===============  ===============
Setup, SS (ps)                +21.5            +21.1
Hold, FF (ps)                 +12.2 at 5 ps    +7.2 at 10 ps
Hold, TT (ps)                 +18.5 at 5 ps    +13.5 at 10 ps
Worst data transition (ps)    76.6             73.3
Cells changed                 --               0.009%
============================  ===============  ===============

The lane's B0 configuration was run whole with ``--record`` (60 minutes,
``-j 2``, with 29 GB available), which added its figures to
``runs/signoff.csv``.

::

    PASS  frozen       6 of 6 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 2107 s
    PASS  slack        36 of 36 items passed, 2109 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS vlane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are listed below against A0's sign-off (run L27).

============================  ===============  ===============
Figure                        L27 (A0)         L28 (B0)
============================  ===============  ===============
Setup, SS (ps)                +7.3             +5.9
Hold, FF (ps)                 +10.1 at 5 ps    +5.1 at 10 ps
Hold, TT (ps)                 --               +12.4 at 10 ps
Worst data transition (ps)    97.4             75.7
Cells added, resized, moved   --               244, 205, 53
Share of the A0 cells         --               0.62%
Static drop                   0.695%           0.695%
============================  ===============  ===============

Sign-off counts 53 moved cells where ``b0_repair.tcl`` counts 44, and 3,109
rerouted nets where the ECO touched 557, because it counts every net whose
wire differs from A0.

4. Not done
===========

The lane's timing views differ from A0's in 28 of its 500 pins. The pins
themselves are the same, but the abstract also carries the lane's own wires
within 2 um of the edge, and the router moved some of these to make way
for the rerouted nets. Routing the port nets first and letting them give
way last moved 45 pins' wires instead, so it was not kept. The top was
routed and checked over the B0 views (section 5).

The project's own equivalence check and the scan and reset simulations were
not run on the B0 netlists when this section was written; they were run
later (section 6), as was the hand-off of B0's views. The sizing script's list of
hold endpoints was never exercised, since no endpoint missed.

Hold at the lane's fast corner stays at +5.1 ps. Flat timing of the levels
read hold inside a block 4 to 6 ps worse than the block alone at A0, but
flat timing of the three B0 levels reads the same +5.1 ps (section 5.3).

5. Top (run T19)
================

5.1 Method
----------

The top's ECO (``make b0-top``) starts from a copy of the routed A0 top
(T18) and reads the partitions' B0 views and GDS, which ``make b0`` builds
again from their A0 copies, to the same DEF as L28 and S7 byte for byte.
``flow/eco/b0_views.tcl`` reads the A0 database, puts each partition on its
B0 view, and removes the wires of every top net that clashes with the new
view, and ``b0_repair.tcl`` then runs as on the partitions, with
``constraints/vector_unit_b0.sdc``. The GDS merges the partitions' B0 GDS.

The A0 top measured against the B0 limits is listed below
(``reports/b0_sizing.txt``).

==================================  ==============
Figure                              A0 top at B0
==================================  ==============
Standard cells                      16,126
ECO budget, 4% of the cells         645
Nets over 80 ps, slow corner        13
Nets over 80 ps, fast corner        0
Worst data transition (ps)          93.4 (slow)
Hold endpoints missing at 10 ps     0
Worst hold at 10 ps, fast (ps)      +6.3
Worst hold at 10 ps, slow (ps)      +25.4
Worst setup, slow (ps)              +38.4
==================================  ==============

5.2 Lane Edge Pins
------------------

Of the lane's 500 pins, 27 differ in shape between the A0 and B0 views, and
none of the sequencer's 299. The router's rule check reads the A0 top's
wires clean against the A0 views and finds 76 violations against the B0
views, all at the lanes' edge pins between x = 246 and 259 um (u_lane1 32,
u_lane3 21, u_lane2 11, u_lane0 3, the rest between two top nets there):

::

    violation type: Short                   39
    violation type: Lef58EolKeepOut         22
    violation type: Corner Spacing           5
    violation type: Lef58SpacingEndOfLine    4
    violation type: Metal Spacing            3
    violation type: Min Area                 2
    violation type: Cut Spacing              1

They lie on 34 nets. Of the 105 top nets on the 27 changed pins of the four
lanes, 7 no longer reach the pin's new shapes, 6 of them among the 34. The
wires of these 35 nets were removed, and the ECO's detailed route drew them
again from their A0 global routes. The layout tool's own wiring check read
107 opens and dead ends on the A0 wires over the B0 views, all on those 35
nets, and none on the final database.

5.3 Result
----------

The first run repaired transition to 76 ps as on the partitions, and
sign-off then read one pin over the limit on the slow corner:

::

    FAIL  electrical   11 of 13 items passed, 169 s
            fail slew/func/SS: 1 pins over; worst load_slew6827/A 0.08535 ns (at most 0.08)

The net (``net6784``) is an A0 wire that the ECO did not touch, from a
``BUFx4f`` over 57 um of M7 to the next buffer. The flow read 75.6 ps there,
under its margin. Both extractions give it the same load (15.5 and 16.2 fF,
1,199 and 1,206 ohm), so the 10 ps lie in how the two timers carry the slew
along the resistive wire. That run was stopped, and the top is now repaired
to 68 ps (``B0_TOP_SLEW_MARGIN`` of 15% in ``flow/b0.mk``). The repair then
found 62 transition misses and 20 long wires, resized 67 cells and put 65
buffers on 63 nets, and found no hold miss. The detailed route of the 191
touched nets and the 35 clashing ones ended with no violation, and the
repair on extracted wires changed nothing more. The changes are listed
below from ``reports/b0_eco.txt``.

==========================  ==============  ==============
Change                      76 ps (first)   68 ps (T19)
==========================  ==============  ==============
Cells added                 28              65
Hold cells added            0               0
Cells resized               22              64
Cells moved                 1               1
Cells removed               0               0
Share of the A0 cells       0.32%           0.81%
Nets routed again           75 and 35       191 and 35
==========================  ==============  ==============

The flow's final report on the extracted wires, with the B0 constraints, is
compared with T18 below, together with sign-off's timing and electrical
checks of T19 (``signoff run ... --only electrical,slack``). T18's hold is
given at 5 ps of uncertainty, and its worst data transition is that of its
own sign-off run.

==================================  ===============  ===============  ===============
Figure                              T18 (A0)         T19 (B0)         T19, sign-off
==================================  ===============  ===============  ===============
Setup, slow, func (ps)              +38.4            +38.4            +41.2
Hold, fast (ps)                     +11.3 at 5 ps    +6.3 at 10 ps    +5.7 at 10 ps
Hold, typical (ps)                  --               --               +13.5 at 10 ps
Hold, slow (ps)                     +30.4 at 5 ps    +25.4 at 10 ps   +26.1 at 10 ps
Worst data transition (ps)          90.7             --               75.6
Pins over 80 ps transition          15               0                0
Router violations                   0                0                --
Cells                               16,126           16,191           --
Cell area (um2)                     1,983.8          1,990.1          --
SLVT share                          1.79%            1.79%            --
Hold buffer area                    25.38%           25.31%           --
==================================  ===============  ===============  ===============

Flat timing of the three B0 levels joined, on their extracted wires with
the B0 constraints (``make -f tools/flat.mk flat-timing`` with the B0
netlists, parasitics and constraints given on the command line), gives
setup +0.5 ps and hold +5.1 ps, both the lane's own figures, so the hold
loss of 4 to 6 ps inside a block that A0 saw does not appear at B0.

Partitions, pins, die and power grid are the same in the A0 and B0 DEF
files, and the layout tool's wiring check finds no fault in the final
database. The partitions' ECO and views took 3.3 minutes, and the top's,
from its A0 copy to the final report, under one minute with eight threads.

The hold buffers take a quarter of the top's cell area, which is A0's
figure, against the 7% of the specification. The ECO added none, and the
short paths that they mend stay as long as the clock tree is frozen, so the
miss is listed as open (``b0_hold_area_vector_unit``).

5.4 Sign-off
------------

The lane's B0 GDS is written again by every build, with new dates in its
records, and the GDS that L28 judged is no longer on disk, so the levels
check could not find a run on the lane's present GDS. The lane's B0
configuration was therefore run again on the rebuilt GDS, whose DEF equals
L28's byte for byte and whose records differ from the present GDS of L28's
folder only in their dates (``signoff run signoff/vlane_b0.toml --out
build/signoff/vlane_b0 -j 2``, 57 minutes, beside the top's runs):

::

    SIGNOFF PASS vlane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sequencer's S7 judged the GDS that the top merges.

A first whole run of the top, started while the lane's run was still going,
passed every check that ended in its first 19 minutes (among them frozen,
placement, parasitics, electrical, slack, corners, bench, gatesim, grid,
clocks, sdc, macros and LVS). Its power and drop checks stopped, because
they read each partition's power from its own run's report:

::

    ERROR power        0 of 1 items passed, 777 s
            error run: macro.report: there is no file build/signoff/vlane_b0/report.json

That run was stopped, and the whole run of the top's B0 configuration was
started again at 02:50 UTC, once the lane's run had ended
(``signoff run signoff/vector_unit_b0.toml --out build/signoff/vector_unit_b0
-j 8 --record``).

By 03:09 UTC the run had passed 25 checks (among them frozen, placement,
parasitics, electrical, slack, power, grid, clocks, bench, gatesim and
macros), and the drop check stood open on its ``tool:`` items only, with
one node for each partition as on T18:

::

    OPEN  ir           0 of 2 items passed, 978 s
            fail drop/VDD: 6.2026 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99)
            fail drop/VSS: 6.422 % (at most 2), 45 mV at u_lane3 (204.12, 28.22)

LVS passed at 03:10 UTC. Routing, DRC, mutants, levels, goals and the
record had not ended when this record was written, and their results are
not recorded here.

5.5 Not Done
------------

The project's equivalence check, the scan and reset simulations and the
floorplan check were not run on the B0 top when this section was written;
section 6 gives the first three, and the hand-off of B0's views. The lane's B0 abstract written by the present scripts
differs from the one in L28's build folder, which an older edge-pin step
wrote, so the top was checked against the present one only. The
sequencer's B0 GDS in the build folder is the copy that S7 judged, put in
place of the rebuilt one, whose records differ only in their dates.

5.4 Sign-off of T19
-------------------

The whole run of the top's B0 configuration (``signoff run
signoff/vector_unit_b0.toml --out build/signoff/vector_unit_b0 -j 8
--record``, started at 02:50 UTC on the files of commit ``8d26422``, 113
minutes) judged the lane's B0 run made again on the same database as L28
(SIGNOFF PASS, 30 passed) and the sequencer's S7:

::

    OPEN  ir           0 of 2 items passed, 978 s
            fail drop/VDD: 6.2026 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.422 % (at most 2), 45 mV at u_lane3 (204.12, 28.22) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1174 s
    PASS  mutants      2 of 2 items passed, 3926 s
    PASS  drc          3 of 3 items passed, 4814 s
    PASS  routing      6 of 6 items passed, 6742 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN vector_unit_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

6. Own Checks on B0
===================

Run at commit 96e3c8b on the build folder whose B0 databases are those of
L28, S7 and T19 (rebuilt to the byte from their A0 copies). Each check is a
make target of its own, and ``make signoff`` runs them all.

==============================  =========================================================
Check (target)                  Result
==============================  =========================================================
``equiv-b0``                    each level's B0 routed netlist against the reference from
                                the RTL, with A0's stage hints: lane, sequencer and top
                                EQUIVALENT, and each level's clock gate copies
                                EQUIVALENT; the top's proof holds the partitions as
                                black boxes, which their own proofs cover
``sims-b0``                     scan shift through all 40 chains of the top with the B0
                                partitions' netlists, and each partition alone: PASS;
                                four-state reset of each B0 netlist: every control
                                output known (top 21 of 21 in 87 cycles, lane 3 of 3,
                                sequencer 12 of 12, each in 64 cycles)
``flat-timing-b0``              the three B0 netlists joined, on their extracted SPEF, B0
                                constraints (10 ps hold uncertainty), propagated clocks:
                                setup +0.5 ps (slow, func), hold +5.1 ps (fast, func);
                                shift mode +6352.3 ps and +5.1 ps
``check-levels-b0``             every figure PASS: data transition 78.3 ps at
                                ``u_lane0/rebuffer33687/A`` against 80 ps, clock
                                transition 58.1 ps against 60 ps, SLVT 7.8% of all
                                cells, port skew within 38.2 ps of 42.6 ps
``check-levels-b0-case``        refuses a 90 ps data transition that A0's limit allows
``handoff``                     66 files of both revisions and three levels, with the
                                manifest (a trial, not the release run)
==============================  =========================================================

The flat setup margin at B0 is only +0.5 ps, the lane's own worst path as
the lane's B0 flow also reads it (its sign-off run, L28, read +5.9 ps); it
is met, but with no room. These figures equal those of section 5.3, which
were then taken with the netlists given on the command line.


7. Parasitics Read Twice
========================

``flow/eco/b0_timing.tcl`` reads the A0 parasitics before and after the B0
constraints. Read only after them, the lane's A0 setup had come out at
+1.0 ps instead of +1.6 ps. A study on the lane's A0 database under the B0
constraints timed four orders of reading in the layout tool and the same
orders in the open timer, from a DEF equal to sign-off's start DEF.

==============================  ==========  =========  ==========  =========
Order                           Setup slow  Hold slow  Setup fast  Hold fast
==============================  ==========  =========  ==========  =========
Before and after (the flow)     +1.645      +18.312    +98.615     +5.110
After only                      +0.994      +18.312    +96.171     +5.110
Before only                     +1.645      +18.312    +98.615     +5.110
Before, after and once more     +1.645      +18.312    +98.615     +5.110
==============================  ==========  =========  ==========  =========

The cause is not a load set after the parasitics were read: the loads and
drivers on all 994 port nets, every slew and the annotation are the same
in all four orders. The port budgets count from the register nearest the
mean clock arrival, which the constraints pick when they are read. Without
parasitics the mean at the slow corner is 212.3 ps and the nearest
register another one, whose clock arrives 4.7 ps below the mean once the
parasitics are read. About 500 endpoints a corner, the 199 outputs and the
registers that inputs feed, then move by 6.6 ps (slow) or 2.4 ps (fast),
and an output became the worst setup path. The flow's order, which is
sign-off's, picks the register from annotated arrivals and is right; the
second read changes nothing in the layout tool. In the open timer a load
changed after the parasitics are read is timed on stale values until they
are read again, which the second read covers. The partitions' B0 stands as
it is, and the set-up's comment now gives this cause. The ECO itself was
not run with the other order again.
