.. ===========================================================================
.. b0_eco.rst : B0 transition and hold ECO of the partitions
.. ===========================================================================

========================
B0 ECO of the Partitions
========================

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
way last moved 45 pins' wires instead, so it was not kept. The top must be
routed and checked over the B0 views.

The project's own equivalence check (``make equiv``)
and the scan and reset simulations were not run on the B0 netlists, and
``make handoff`` still copies the A0 views. The sizing script's list of
hold endpoints was never exercised, since no endpoint missed.

Hold at the lane's fast corner stays at +5.1 ps. Flat timing of the levels
read hold inside a block 4 to 6 ps worse than the block alone at A0, so
the top's B0 hold may miss by up to 1 ps and has not been timed.
