.. ===========================================================================
.. release.rst : release runs R1 and R2 from clean checkouts
.. ===========================================================================

============================
Release Runs R1 and R2
============================

1. Release Run R2
=================

Release run R2 is ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of
commit ``a01220b``, with its build folder empty at the start, on 24
December 2026, for release 1.1. It rebuilt every level of A0 from the RTL
and the B0 ECO of every level, ran the whole sign-off of each level of both
revisions with ``--record``, and then the project's own checks of both
revisions. ``make handoff HANDOFF_RUN=R2`` followed in the same clone. A
first start at ``0fdab3f`` stopped at the top's tree stage, whose new
report found no reports folder in a clean build (mended in ``a01220b``).

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
synthesis and A0 layout of every level  18:29-18:42   DEF of each level byte-identical to L27,
                                                      S6 and T20 of the working build
B0 ECO of every level                   18:42-18:47   DEF of each level byte-identical to L28,
                                                      S7 and T21
lane A0 then lane B0 sign-off (-j 6)    18:47-19:37   PASS, PASS
sequencer A0 then B0 sign-off (-j 6)    18:47-19:15   PASS, PASS
top A0 sign-off (-j 7)                  19:37-19:58   killed for want of memory
top B0 sign-off (-j 7)                  19:37-21:37   OPEN (ir, listed as ``tool:``)
own checks of A0 and B0                 21:37-21:50   every check passes or is listed
top A0 sign-off, run again (-j 4)       20:04-23:26   OPEN (ir, listed as ``tool:``)
======================================  ============  ==========================================

The two tops' runs started side by side, and at 19:58 the kernel killed
the A0 top's sign-off process (20 GB) for want of memory, with nothing but
R2 on the 47 GB machine. It was run again with its own target in the same
clone and build folder (``make signoff-vector_unit SIGNOFF_JOBS=4``) from
20:04, beside the B0 run, with its processes marked as the kernel's first
choice should memory run out again. The target ``make signoff`` therefore
recorded the tops as failed; the verdicts below are those of the complete
runs. ``make signoff`` now runs the two tops one after the other by
default.

The partitions' verdicts and figures are those of R1 (section 2), to the
figure, and ``runs/signoff.csv`` kept their rows unchanged.

::

    SIGNOFF PASS vseq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN vector_unit_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 2010 s                                   (A0)
            fail drop/VDD: 6.1956 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.4094 % (at most 2), 44.9 mV at u_lane3 (204.12, 28.22) [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 1165 s                                   (B0)
            fail drop/VDD: 6.1987 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.4129 % (at most 2), 44.9 mV at u_lane3 (204.12, 28.22) [open: tool: ...]

The tops' figures are listed below, with R1's for the top of release 1.0.

=================================  ============  ============  ============  ============
Figure                             top A0, R1    top A0, R2    top B0, R1    top B0, R2
=================================  ============  ============  ============  ============
Setup, worst mode and corner (ps)  +41.2         +28.9         +41.2         +28.9
Hold, worst mode and corner (ps)   +10.7 at 5    +6.0 at 5     +5.7 at 10    +0.9 at 10
Worst data transition, SS (ps)     90.7          92.9          75.6          74.3
Clock transition (ps)              31.0          29.9          31.0          29.9
Placed cells                       16,126        11,463        16,191        11,526
Cells added, resized, moved        --            --            65, 64, 2     63, 60, 0
Share changed (goal: at most 4%)   --            --            0.812%        1.073%
Hold-cell area (own check)         --            3.85%         25.31%        3.84%
Power, typical (mW)                404.46        402.59        404.66        402.80
drc windows run (of 1,148)         230           230           230           230
=================================  ============  ============  ============  ============

Every other check passed at both revisions, slack, clocks (with the 615
listed west registers not held to the mean), electrical, routing, drc,
LVS, equivalence, gate-level simulation, bench, coverage, mutants (29 of
30, 18 of 20), power, levels and goals among them.

The top's own checks in R2 all passed: drop at the bumps 1.585% (VDD) and
1.301% (VSS) on the top, 2.280% and 1.996% with a lane's own; flat timing
A0 setup +1.6 ps and hold +7.6 ps, B0 +0.5 ps and +2.5 ps at 10 ps; the
cross-level figures with the 615 west registers reported as clocked apart
(41 to 50 ps before the mean of every level's port registers at the fast
corner, 69 to 81 ps at the slow one) and every other register within
42.6 ps; data transition 98.1 ps (A0) and 78.3 ps (B0), clock 56.9 and
58.1 ps; equivalence of every level's routed netlist with the RTL at both
revisions; scan shift and four-state reset on the A0 and B0 netlists; B0
hold-cell area 1.75% (lane), 0.67% (sequencer) and 3.84% (top); every
failing case refused. ``make handoff HANDOFF_RUN=R2`` wrote 66 files (11 a level and revision, 1.7 GB) and ``manifest.tsv``, whose first line names run R2 at commit ``a01220b-modified``: the clone's ``runs/signoff.csv`` had been rewritten by the runs' records.


2. Release Run R1
=================

R1: Run
-------

Release run R1 is ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of
commit ``342e29a``, with its build folder empty at the start, on 24
December 2026. It rebuilt every level of A0 from the RTL and the B0 ECO of
every level on copies of the routed A0 databases, ran the whole sign-off
of each level of both revisions with ``--record``, and then the project's
own checks of both revisions. ``make handoff HANDOFF_RUN=R1`` followed in
the same clone.

An earlier start at commit ``96e3c8b`` was stopped after its build: its
partitions' sign-off chains ran nothing, because make applies no pattern
rule to a phony target (mended in ``342e29a``), and the two tops had
started without the partitions' reports. R1 was then started afresh, build
folder emptied, at ``342e29a``.

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
synthesis of the three levels           06:41         done
A0 layout of every level to GDS         06:41-06:55   DEF of each level byte-identical to the
                                                      build of L27, S6 and T18
B0 ECO of every level                   06:55-06:59   DEF of each level byte-identical to the
                                                      build of L28, S7 and T19
lane A0 then lane B0 sign-off (-j 6)    06:59-07:49   PASS, PASS
sequencer A0 then B0 sign-off (-j 6)    06:59-07:25   PASS, PASS
top A0 sign-off (-j 7)                  07:49-09:30   OPEN (ir, listed as ``tool:``)
top B0 sign-off, first start (-j 7)     07:49-08:08   killed for want of memory
own checks of A0 and B0                 09:30-09:54   every check passes or is listed
top B0 sign-off, run again (-j 7)       08:16-10:10   OPEN (ir, listed as ``tool:``)
hand-off (``make handoff``)             09:59-10:00   66 files, 1.7 GB
======================================  ============  ==========================================

The top's B0 run was killed by the kernel for want of memory at about
08:08, twenty minutes in, while the top's A0 run and a run of the
continuous integration (``.ci/run`` on a clean clone of ``342e29a``, which
passed in 36.8 minutes) shared the machine's 47 GB: the sign-off process
of the B0 top held 20 GB at the time. It was run again with the same
target and command (``make signoff-vector_unit_b0 SIGNOFF_JOBS=7``) in the
same clone and build folder from 08:16, beside the A0 top's run, with its
processes marked as the kernel's first choice should memory run out again.
The target ``make signoff`` therefore recorded the tops as failed; the
verdicts below are those of the two complete runs.

R1: Partitions
--------------

Each line is the verdict of the whole run.

::

    SIGNOFF PASS vseq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==============  ==============  ==============  ==============
Figure                             lane A0         lane B0         seq. A0         seq. B0
=================================  ==============  ==============  ==============  ==============
Setup, worst mode and corner (ps)  +7.3            +5.9            +21.5           +21.1
Hold, worst mode and corner (ps)   +10.1 at 5      +5.1 at 10      +12.2 at 5      +7.2 at 10
Worst data transition, SS (ps)     97.4 (of 100)   75.7 (of 80)    76.6 (of 100)   73.3 (of 80)
Clock transition (ps)              49.5            49.5            35.8            35.8
Placed cells                       81,236          81,480          22,063          22,065
Cells added, resized, moved        --              244, 205, 53    --              2, 0, 0
Share changed (goal: at most 4%)   --              0.618%          --              0.009%
Frozen items changed               --              0 of 6          --              0 of 6
Power, typical (mW)                97.69           97.74           6.46            6.46
Static drop                        0.695%          0.695%          0.417%          0.417%
Mutants caught, all and control    93%, 85%        93%, 85%        97%, 85%        97%, 85%
Lines and branches covered         100%, 100%      100%, 100%      100%, 100%      100%, 100%
Wall time (min)                    25.2            24.8            12.5            13.2
=================================  ==============  ==============  ==============  ==============

Every figure equals that of the earlier runs of the same databases (L27,
L28, S6, S7), and ``runs/signoff.csv``, rewritten by each run, came out
the same to the byte.

R1: Tops
--------

::

    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN vector_unit_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 1101 s                                   (A0)
            fail drop/VDD: 6.1994 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.4187 % (at most 2), 44.9 mV at u_lane3 (204.12, 28.22) [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 941 s                                    (B0)
            fail drop/VDD: 6.2026 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.422 % (at most 2), 45 mV at u_lane3 (204.12, 28.22) [open: tool: ...]

=================================  ==================  ==================
Figure                             top A0              top B0
=================================  ==================  ==================
Setup, worst mode and corner (ps)  +41.2               +41.2
Hold, worst mode and corner (ps)   +10.7 at 5          +5.7 at 10
Worst data transition, SS (ps)     90.7 (of 100)       75.6 (of 80)
Clock transition (ps)              31.0                31.0
Placed cells                       16,126              16,191
Cells added, resized, moved        --                  65, 64, 2
Share changed (goal: at most 4%)   --                  0.812%
Power, typical (mW)                404.46              404.66
drc windows run (of 1,148)         230                 230
Mutants caught, all and control    29 of 30, 18 of 20  29 of 30, 18 of 20
Wall time (min)                    101                 110
=================================  ==================  ==================

Every other check passed at both revisions: slack, clocks, electrical,
frozen (B0), routing, drc, LVS, equivalence, gate-level simulation, bench,
coverage, crossings, power, levels (judging each revision's partitions by
their R1 runs) and goals among them. Both drop items of each top are the
listed ``tool:`` rows: the check draws each partition's current at one
node in its middle.

R1: Own Checks
--------------

Every own check of both revisions passed, or found only a listed miss:

- slack of the flow's reports: placed setup lane -2.7 ps (listed as
  ``placed_setup_vlane``), sequencer +23.6 ps, top +41.3 ps; routed setup
  +1.6, +15.1, +38.4 ps and hold +10.1, +12.3, +11.3 ps; no router
  violation or unrouted net;
- drop of the A0 top fed at the bumps (``make check-ir``): VDD 1.596% on
  the top, 2.291% at lane 0 with its own 0.695%; VSS 1.302%, 1.997% at
  lane 3; it was not run on the B0 top;
- scan shift through all 40 chains and four-state reset of every level, on
  the A0 and on the B0 netlists: PASS;
- flat timing of the three levels joined: A0 setup +1.6 ps, hold +10.1
  ps; B0 setup +0.5 ps, hold +5.1 ps at 10 ps;
- cross-level figures: A0 data transition 98.1 ps, clock 56.9 ps, SLVT
  7.9% of 363,133 cells; B0 78.3 ps (of 80), 58.1 ps, 7.8% of 364,176;
- equivalence of each level's routed netlist with the RTL, A0 and B0, and
  of each level's clock gate copies: EQUIVALENT;
- B0's hold-buffer area: lane 1.75%, sequencer 0.67%, top 25.31% (listed
  as ``b0_hold_area_vector_unit``); SLVT lane 8.00%, sequencer 10.07%, top
  1.79%;
- every failing case was refused as it should be (slack, drop, scan,
  reset, flat timing, levels, levels at B0, equivalence, ECO).

R1: Hand-off
------------

``make handoff HANDOFF_RUN=R1`` wrote 66 files (11 a level and revision,
1.7 GB) and ``manifest.tsv``, whose first line reads ``hand-off views
written by scripts/handoff.py from run R1 at commit 342e29a``. The top's
GDS (238 MB) holds the partitions' layouts.

R1: Against the README
----------------------

Every figure of R1 equals the one that the README gave before this run,
from the runs L27, S6, T18 (A0) and L28, S7, T19 (B0) on the same
databases: the sign-off figures, the own checks' figures and
``runs/signoff.csv``, which each run rewrote unchanged. The README now
cites R1 for them. The verdicts are unchanged too: lane and sequencer PASS
at both revisions, top OPEN at both on the drop check's ``tool:`` rows.
