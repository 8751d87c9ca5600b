.. ===========================================================================
.. vseq_route.rst : sequencer clock tree, routing and sign-off
.. ===========================================================================

==========================================
Sequencer Clock Tree, Routing and Sign-off
==========================================

1. Run
======

The sequencer was taken from its placed database through the stages after
placement (``make -f flow/flow.mk final-vseq views-vseq``): clock tree with
its repair, global route with antenna repair, detailed route with a repair
on extracted wires, filler cells, final database, GDS, parasitics and the
timing views of the three corners. The netlist was synthesized from the
working tree of commit ``51c10eb`` (17,226 cells), with LVT as the first
threshold, and placed with that tree's floorplan scripts. Every stage after
placement took under 40 s, and the whole flow from the netlist about
4 minutes with 4 threads. Hold buffers were added in three places: 153
after the tree, 37 at global route and 89 on the extracted wires.

The flow's own report of the routed block and the sign-off run agree within
11 ps, as the table below shows.

========================  ==========  =============  ===========
Figure                    Placed      Routed (flow)  Sign-off
========================  ==========  =============  ===========
Setup, slow corner (ps)   +57.6       +11.7          +22.0
Hold, fast corner (ps)    +6.8        +12.2          +12.1
Clock latency, slow (ps)  ideal       322.5          322.0
Register skew (ps)        ideal       6.0            5.6
Clock pin slew (ps)       ideal       50.3 (slow)    35.5 (typical)
Router violations         --          0              0
Cell area (um2)           2,739.9     2,781.9        2,781.9
========================  ==========  =============  ===========

The placed column has ideal clocks and estimated wires. Hold after routing
is close to the 10 ps margin to which it is repaired at both corners.

2. Decisions
============

The tree was first built from RVT buffers. It reached 173 ps at the slow
corner on the sequencer, and on a copy of the lane's placement of run L6
358 to 380 ps over eight levels. LVT buffers took the lane to 314 to 328 ps
and the sequencer to 130 ps, so the tree uses LVT buffers and every
partition is padded at its clock root to one mean latency of 330 ps, just
above the lane's own. The sequencer takes 11 pad buffers for it (124 to
325 ps). The pads lie on the path that all its registers share, so they
cost no internal slack, and the port budgets follow the mean arrival.

Register file clock pins were first taken off the clock net before the tree
and hung on it afterwards. On the lane copy, the registers around banks 2
and 3 all sit behind clock gates, and the nearest ungated place to hang the
macros was the clock root: their clock pins arrived at 166 to 393 ps against
registers at 305 to 322 ps. Left on the net, the tree builder balanced them
with the registers (322 to 328 ps at the macro pins), so the macros stay
sinks of the tree and the flow reports their latency apart from the
registers'.

Filler placement refused a list of RVT fillers alone, because rows also hold
LVT and SLVT cells, so the fillers of all three thresholds are given. Decap
cells are left out, because they would be placed after detailed routing.

The router's rule count in the final report was checked on a copy of the
final database with three cells moved by 0.216 um: it counted 53
violations, the same number as the checker itself printed.

3. Sign-off
===========

``signoff run signoff/vseq.toml --out build/signoff/vseq -j 4`` ran whole in
33 minutes on the database above and ended:

::

    SIGNOFF FAIL vseq (not signed off): 24 passed; failed: mutants, structure, record

Every check of timing, layout and the decks passed, among them:

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed

Port registers lie within 2.0 ps of the mean arrival (limit 42.6 ps), the
worst data slew is 89.4 ps at the slow corner (limit 100 ps), and the static
drop is 0.34% on VSS (limit 1%). The deck needed no pin shapes on a second
datatype. The three failures are not flow causes:

::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    fail unread_input: 56 unread inputs not listed under [[allow]] what = "unread_input": op_data[40], ...
    error run: runs/signoff.csv has no row for vseq: run once with --record, and commit it

The op bits 95 to 40 are reserved by the specification and need an allowed
entry with that reason, the mutants need better bench runs, and the record
row needs a run with ``--record``. An earlier whole run on the previous
placement gave the same verdict, with setup +22.7 ps and hold +10.0 ps.

4. Not checked
==============

The lane and the top were not taken through these stages: their placements
were being redone. The lane's tree figures above come from trial trees on a
copy of its earlier placement, without repair. The deck ran on 36 of the
sequencer's 48 windows. Hold across the partition boundary, in timing of
the levels together, is not judged here.
