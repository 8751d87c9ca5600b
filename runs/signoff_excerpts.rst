.. ===========================================================================
.. signoff_excerpts.rst : lines of the whole sign-off runs
.. ===========================================================================

=========================
Sign-off Report Excerpts
=========================

1. Lane, run L24
================

The whole run on the lane's final database of commit ``3bb5172``
(``signoff run signoff/vlane.toml --record``), verdict and failed items:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  grid         7 of 7 items passed, 90 s
    FAIL  structure    5 of 6 items passed, 93 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cmd_ld_etype[1]
    PASS  design       14 of 14 items passed, 144 s
    PASS  crossings    2 of 2 items passed, 231 s
    PASS  macros       7 of 7 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  rtl          6 of 6 items passed, 1323 s
    PASS  routing      6 of 6 items passed, 2087 s
    PASS  equiv        6 of 6 items passed, 2093 s
    FAIL  electrical   11 of 13 items passed, 2268 s
            fail slew/func/SS: 1 pins over; worst clkbuf_2_0__f__013442_/A 0.1018 ns (at most 0.1)
            fail slew/shift/SS: 1 pins over; worst clkbuf_2_0__f__013442_/A 0.1018 ns (at most 0.1)
    PASS  parasitics   3 of 3 items passed, 2275 s
    PASS  slack        36 of 36 items passed, 2278 s
    PASS  corners      11 of 11 items passed, 2279 s
    PASS  coverage     3 of 3 items passed, 2371 s
    PASS  power        3 of 3 items passed, 2403 s
    FAIL  ir           0 of 2 items passed, 2804 s
            fail drop/VDD: 1.0054 % (at most 1), 7.04 mV at g_bank[1].u_bank.u_high.u_macro (125.572, 29.904)
            fail drop/VSS: 1.2406 % (at most 1), 8.68 mV at clkbuf_leaf_78_clk (350.298, 44.82)
    PASS  bench        14 of 14 items passed, 2847 s
    PASS  drc          3 of 3 items passed, 3323 s
    PASS  gatesim      22 of 22 items passed, 3353 s
    PASS  exceptions   3 of 3 items passed, 3356 s
    PASS  clocks       10 of 10 items passed, 3358 s
    PASS  constrained  19 of 19 items passed, 3358 s
    PASS  sdc          22 of 22 items passed, 3358 s
    PASS  mutants      2 of 2 items passed, 3588 s
    SIGNOFF FAIL vlane (not signed off): 24 passed; failed: structure, ir, electrical; not applicable: frozen, ...

The structure item was mended afterwards by an ``[[allow]]`` entry with its
reason, and ``--only structure`` then passed.

2. Sequencer, run S6
====================

The whole run on the sequencer's final database (flow of ``6907a49``),
started at commit ``07eebda``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  lvs          7 of 7 items passed, 144 s
    PASS  equiv        5 of 5 items passed, 220 s
    PASS  crossings    2 of 2 items passed, 830 s
    PASS  routing      6 of 6 items passed, 959 s
    PASS  coverage     3 of 3 items passed, 1158 s
    PASS  rtl          6 of 6 items passed, 1471 s
    PASS  electrical   13 of 13 items passed, 1494 s
    PASS  parasitics   3 of 3 items passed, 1497 s
    PASS  slack        30 of 30 items passed, 1498 s
    PASS  corners      11 of 11 items passed, 1498 s
    PASS  power        3 of 3 items passed, 1778 s
    FAIL  bench        13 of 14 items passed, 2025 s
            fail run/test=banks: BENCH FAIL: 2 errors, after: CHECK FAIL: partial ALU result read at gap 0: the...
    PASS  ir           2 of 2 items passed, 2025 s
    PASS  gatesim      22 of 22 items passed, 2526 s
    PASS  drc          3 of 3 items passed, 2692 s
    PASS  exceptions   3 of 3 items passed, 2706 s
    PASS  constrained  19 of 19 items passed, 2706 s
    PASS  clocks       10 of 10 items passed, 2706 s
    PASS  sdc          22 of 22 items passed, 2706 s
    PASS  mutants      2 of 2 items passed, 2917 s
    SIGNOFF FAIL vseq (not signed off): 25 passed; failed: bench; not applicable: frozen, macros, antenna, rebu...

The bench failed because the bench was being edited while the run read it.
At commit ``2336907`` ``--only lock,design,bench`` passes.

3. Top, run T14
===============

No whole run of the top is on record. A run of slack, electrical and clocks
alone on the final database of T14 (flow of ``6c7efcf``) gave:

::

    PASS  electrical   13 of 13 items passed, 234 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 375 s
    figures: period_ns=0.851 setup_slack_ns=0.022727 hold_slack_ns=0.01374
    SIGNOFF PARTIAL sb_signoff (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gat...

Routing, DRC, IR drop and the checks of the sources were not run on T14.

4. Lane, run L27
================

Whole run on the routed lane of L27, commit ``bae0295`` with the open items
of ``99dd3c2``:

::

    PASS  equiv        6 of 6 items passed, 346 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 1620 s
    PASS  slack        36 of 36 items passed, 1630 s
    PASS  drc          3 of 3 items passed, 3301 s
    PASS  ir           2 of 2 items passed, 3568 s
    PASS  mutants      2 of 2 items passed, 3619 s
    SIGNOFF PASS vlane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

5. Sequencer, run S6 again
==========================

Whole run on S6, rebuilt the same from its placement by the flow of
``cd6ca62``, on commit ``bae0295`` with the open items of ``99dd3c2``:

::

    PASS  slack        30 of 30 items passed, 781 s
    PASS  ir           2 of 2 items passed, 1308 s
    PASS  bench        14 of 14 items passed, 1587 s
    PASS  drc          3 of 3 items passed, 1967 s
    PASS  mutants      2 of 2 items passed, 2054 s
    SIGNOFF PASS vseq: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, rec

6. Top, run T15
===============

Whole run on the routed top of T15, commit ``cd6ca62``, then the levels
check alone once the partitions' runs were on record:

::

    PASS  slack        36 of 36 items passed, 1408 s
    PASS  lvs          7 of 7 items passed, 2491 s
    ERROR routing      5 of 6 items passed, 3225 s
            error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out); ...
    PASS  ir           2 of 2 items passed, 3722 s
    PASS  mutants      2 of 2 items passed, 6823 s
    FAIL  drc          3 of 5 items passed, 12143 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (397.81, 8.94) in vector_unit; stoc
            fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (191.39, 151.02) in vector_unit; st
    FAIL  levels       0 of 2 items passed, 0 s
            fail vseq: no run of its own has judged this GDS; see 'signoff help levels'
            fail vlane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vector_unit (not signed off): 26 passed; failed: routing, drc, levels; not applicable: frozen
    PASS  levels       2 of 2 items passed, 39 s
    SIGNOFF PARTIAL vector_unit (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, g

7. Top, run T16
===============

Whole run on the routed top of T16, commit ``2418e9c``, stopped by hand
after 115 minutes in its routing and drc checks; then the levels check
alone:

::

    PASS  equiv        6 of 6 items passed, 218 s
    PASS  slack        36 of 36 items passed, 494 s
            note: timed by the project's Liberty views as given, not flat: vseq, vlane
    PASS  coverage     3 of 3 items passed, 1211 s
    PASS  bench        15 of 15 items passed, 1327 s
    PASS  gatesim      22 of 22 items passed, 1456 s
    PASS  power        4 of 4 items passed, 1481 s
            note: each vseq counts with the 6.462 mW of its own run
            note: each vlane counts with the 97.69 mW of its own run
    PASS  clocks       16 of 16 items passed, 1502 s
    FAIL  ir           0 of 2 items passed, 1985 s
            fail drop/VDD: 5.4431 % (at most 2), 38.1 mV at u_lane1 (204.12, 185.67)
            fail drop/VSS: 5.0887 % (at most 2), 35.6 mV at u_lane3 (204.12, 28.22)
            note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 32 pin shapes on M9
    PASS  lvs          7 of 7 items passed, 2249 s
    PASS  levels       2 of 2 items passed, 35 s

The slowest paths of the timing check's reports (setup at SS, hold at FF,
both modes): setup +24.4 ps (func) and +6,348 ps (shift), hold +10.1 ps.
The project's drop check on that run's voltage files (``make check-ir``):

::

    PASS VDD: top 0.814% (5.70 mV at hold4257, 15.0390, 270.2700; 937684 nodes) + partition 0.695% = 1.509%, limit 2.0%
    PASS VSS: top 0.475% (3.33 mV at FILLER_443_4916, 266.0580, 120.4200; 937684 nodes) + partition 0.695% = 1.170%, limit 2.0%

The drc check alone on the same database (``--only drc -j 8``):

::

    PASS  drc          3 of 3 items passed, 6762 s
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
            note: 167423 markers lie in 15 rules that stock blocks break too, and are not judged

8. Lane L27, sequencer S6 and top T18
=====================================

The lane and the sequencer were rebuilt from a clean build folder at
commit ``046321e``, with the outline in their locked limits, and each was
run whole with ``--record`` (lane at ``4bb8ae2``, 35 minutes with
``-j 4``; sequencer at ``046321e``, 20 minutes). Their recorded figures
came out as before:

::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's whole run on T18 (``signoff run signoff/vector_unit.toml --out
build/signoff/vector_unit -j 8 --record``, commit ``b6b1fba``, 102
minutes):

::

    PASS  slack        36 of 36 items passed, 274 s
    PASS  power        4 of 4 items passed, 760 s
            note: each vseq counts with the 6.462 mW of its own run
            note: each vlane counts with the 97.69 mW of its own run
    OPEN  ir           0 of 2 items passed, 1068 s
            fail drop/VDD: 6.1994 % (at most 2), 43.4 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.4187 % (at most 2), 44.9 mV at u_lane3 (204.12, 28.22) [open: tool: ...]
            note: static, with ideal supplies: VDD at the 1785 points of power.sources; VSS at the 1955 points of power.sources
    PASS  lvs          7 of 7 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 4376 s
    PASS  drc          3 of 3 items passed, 4754 s
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 6094 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +41.2 ps at SS and hold +10.7 ps at FF in the functional mode.
Mutants were caught at 29 of 30 and 18 of 20 in the control set. The
project's drop check on T18 (``make check-ir``):

::

    PASS VDD top: 1.596% (11.17 mV at u_lane0__pin_142, 396.53, 264.42; 942253 nodes), limit 2.0%
    PASS VDD u_lane0: pins 1.596% (11.17 mV at 396.53, 264.42) + own 0.695% = 2.291%, limit 3.0%
    PASS VSS top: 1.302% (9.12 mV at u_lane3__pin_7, 30.70, 8.15; 942253 nodes), limit 2.0%
    PASS VSS u_lane3: pins 1.302% (9.12 mV at 30.70, 8.15) + own 0.695% = 1.997%, limit 3.0%

The solve ran in the layout tool's grid solver (12 seconds for both
rails). The open solver, run first on the same inputs, read 1.536% and
1.299% on the top, 2.231% and 1.994% with the lane's own.
