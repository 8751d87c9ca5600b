.. ===========================================================================
.. load_summaries.rst : mask summaries of loads, new layout and sign-off
.. ===========================================================================

=====================================================
Mask Summaries of Loads: RTL Change, Layout, Sign-Off
=====================================================

1. Cause
========

The chaining bound of the specification (section 5.5) lets a chained
consumer read a group at most 8 cycles after the first cycle in which its
producer's result can be read, also when the consumer is masked by that
result. The ``chain`` run of the top-level testbench now times every
chained read at the pins (``FIGURE chain_read_cycles``), and on the frozen
RTL it failed for a mask written by a load:

.. code-block:: text

   chain vld to vadd masked   reads after 9 cycles (22, 22 and 22 pin to pin, pipelines 3)
   chain vld to vmul masked   reads after 9 cycles (24, 24 and 24 pin to pin, pipelines 5)
   chain vslt to vadd masked  reads after 7 cycles (23, 23 and 23 pin to pin, pipelines 6)
   chain vmul to vadd masked  reads after 5 cycles (23, 23 and 23 pin to pin, pipelines 8)
   FIGURE chain_read_cycles 9
   CHECK FAIL: chain vld to vadd masked reads 9 cycles after its producer's result, above 8

A masked consumer waits for its group's summary. Each lane computed a mask
register group's partial summaries in C5 from the write of the next cycle,
whatever the writer, and the sequencer grants the consumer so that its C1
falls 6 cycles after that. A load's result exists in C2 but passes the
delay stages C3 to C5 before it is written, so its summaries came 4 cycles
after its result, against 2 for an ALU op and none for a MAC op.

2. Fix
======

A load now feeds the lane's mask shadow from its result register in C2
(``rtl/vlane_load.sv``, ``rtl/vlane.sv``): its summaries return in C3 and
the shadow is updated at the end of C3, three cycles ahead of the macro
write. MAC and ALU writers are unchanged, and so is the sequencer. No older
op reads the shadow row after the early update, because a load is granted a
group only after every older op masked by its destination has been granted
it, and that op looks up its mask in its C1 (specification, section 6.3).
The change is listed with its reason in the specification's section 12.

The chained reads at the pins, in cycles from the producer's first
readable cycle to the consumer's C1, are given below for the frozen RTL and
the changed one, at LANE_MULTS 16. At LANE_MULTS 4 the changed RTL gives
the same figures.

==========================  ===========  =======
Chain                       Frozen RTL   Changed
==========================  ===========  =======
load, consumer masked       9            6
ALU, consumer masked        7            7
MAC, consumer masked        5            5
every data chain            0            0
``chain_read_cycles``       9            7
==========================  ===========  =======

Every writer of ``v0`` to ``v3`` was checked: MAC ops (C5 + E), ALU ops and
``vrsum`` (C5) keep their summaries with the write, loads move to C2. A
``vrsum`` result is not bypassed and can be read over the macro only from
the consumer's C1 in its C8, so a consumer masked by it reads 3 cycles
after that, by the same count; the ``chain`` run does not time it.

The eleven runs of the top-level testbench pass at LANE_MULTS 16. At
LANE_MULTS 4 all pass but ``banks``, whose four throughput checks assume
one MAC group a cycle and fail on the frozen RTL too. Twelve more random
seeds of 900 ops pass at both values. The lane's unit bench expects a
load's summaries in C3, and the sequencer's unit bench now returns them
there from its lane model (six seeds at LANE_MULTS 16 and 4 pass).

3. Layout
=========

The lane's netlist has 96 cells fewer than at the freeze. Its placement
moved, as the lane's placement does with any change of its inputs, and the
sequencer's netlist is the same as before.

L29 placed and routed the new lane with the flow of L27. It met setup and
hold, but four leaf buffers of the clock tree read 60.5 to 64.6 ps at their
inputs against the 60 ps clock limit (66.8 ps at the tree): one trunk
buffer (BUFx16f) drove ten leaf buffers over 45 um of rows, and the tree
builder aims its slew at the register clock pins only. A larger driver
(BUFx24) took the far inputs only to 64.3 ps, and buffering every clock
wire over 25 um took 296 buffers and left 10 misses elsewhere. After the
tree the flow now puts a repeater of the driver's cell halfway to the
centre of the loads of any clock net that read over 54 ps
(``flow/scripts/cts_clock_slew.tcl``): one repeater in the lane, none in
the sequencer. That is L30.

The top over L30's views (T22) routed with three M4 spacing markers, each
a top wire ending in a lane's open east band 0.08 um from the obstruction
that closes the lane's inside. The router's rounds reached no violation and
its last check found the three, which it could not mend. The top's flow
now reads the router's markers after the routed repair and routes the
nets of each marker against a partition again, under a keep-out along that
edge on the marker's layer, 0.3 um either side of the marker
(``flow/scripts/route_markers.tcl``). A keep-out over the marker alone moved
one net's marker to two other places on the same edge. That is T23, with
no marker.

The whole sign-off run of T23 failed its electrical check on the port
``op_valid``, which met a gate with no buffer between: the placed database
had the port on a buffer (``rebuffer1808``), and a repair after the tree
removed it as useless, as it had in one trial of release 1.1. The top's
tree stage now marks the buffer alone on each signal port's net as not to
be touched by the later repairs (1,284 buffers; ``top_cts_repair.tcl``).
T25 is the top built again with it from T23's placement. It again routed
with three markers, which the marker step routed away, and every one of
its 1,285 signal ports meets buffers or delay cells alone. The partitions
were not built again: their final DEFs kept their checksums.

The flow's final reports of the new runs are compared with those of
release 1.1 below: setup at the slow corner, hold at the worse corner (B0
at 10 ps of uncertainty), router violations, cells and the top's hold
cells.

==============================  ========  ========  ========  ========  ========  ========
Figure                          L27       L30       S6        S8        T20       T25
==============================  ========  ========  ========  ========  ========  ========
setup (ps)                      +1.6      +19.0     +15.1     +15.1     +31.1     +39.7
hold (ps)                       +10.1     +10.1     +12.3     +12.3     +7.9      +8.3
router violations               0         0         0         0         0         0
cells                           81,236    88,820    22,063    22,063    11,463    11,235
worst clock pin slew (ps)       56.4      54.1      --        --        --        --
top hold cells, share of area   --        --        --        --        3.85%     6.58%
==============================  ========  ========  ========  ========  ========  ========

S8 is the sequencer built again, with the same figures as S6. The lane
has 7,584 cells more than L27 for 96 fewer in its netlist. In T23 the top's
hold cells on the lanes' store outputs into the east registers grew from
T20's 17.7 to 54.5 um2 (584 cells), and those of the west inputs stayed at
about 33 um2. The cause of the growth on the store outputs was not read
from the paths.

The B0 ECO ran on copies of L30, S8 and T25, as L31, S9 and T26 (and on
T23 as T24, not kept). The whole sign-off run of T26 failed its electrical
check with 90 pins over the 80 ps transition limit (worst the port
``st_data[97]``, 85.9 ps, against 76 ps in the flow's report): the port
buffers that A0 now keeps from removal were kept from sizing as well. The
ECO removes no buffer, so it now opens those buffers to sizing
(``flow/eco/b0_repair.tcl``, 1,267 at the top and none in the partitions).
T27 is the B0 ECO on T25 with it. The partitions' B0 databases were not
built again.

==============================  ========  ========  ========
Figure                          L31       S9        T27
==============================  ========  ========  ========
setup (ps)                      +2.5      +15.1     +39.7
hold at 10 ps (ps)              +5.1      +7.3      +3.3
cells added                     174       2         82
cells resized                   152       0         82
cells moved                     19        0         0
hold cells added                0         0         0
router violations               0         0         0
==============================  ========  ========  ========

The lane's transition repair to 80 ps took 16.5 ps of its setup in the
flow, against 1.1 ps at L28.

4. Sign-off round R3
====================

Each level and revision was judged by the whole sign-off run with
``--record`` on the databases above, in the working checkout in which
``make signoff-build`` made them, with the project's own checks after. The
steps and their verdicts are listed below. The partitions' A0 runs and the
lane's B0 run found no locked copy beside the checkout, so their lock check
reads not applicable; ``signoff lock`` passes on the same tree.

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
lane A0 sign-off (L30, -j 4)            14:58-15:44   PASS
sequencer A0 sign-off (S8, -j 4)        14:58-15:25   PASS
lane B0 sign-off (L31, -j 4)            15:45-16:35   PASS
sequencer B0 sign-off (S9, -j 4)        16:10-16:40   PASS
top A0 sign-off (T23, -j 7)             15:44-16:09   electrical failed (``op_valid``), stopped
top A0 sign-off (T25, -j 5)             16:27-19:24   FAIL (drc, levels), see below
top B0 sign-off (T26, -j 5)             16:27-17:08   electrical failed (90 pins over 80 ps),
                                                      stopped
top B0 sign-off (T27, -j 7)             17:11-19:49   OPEN (ir, listed as ``tool:``)
own checks of A0 and B0                 16:42-17:29   every check passes or is listed
======================================  ============  ==========================================

::

    SIGNOFF PASS vlane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vector_unit (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN vector_unit_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

    ERROR drc          2 of 3 items passed, 1096 s                                  (A0)
            error run: files.gds: there is no file build/vector_unit/final.gds
    FAIL  levels       0 of 2 items passed, 0 s                                     (A0)
            fail vseq: no run of its own has judged this GDS; see 'signoff help levels'
            fail vlane: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  ir           0 of 2 items passed, 2715 s                                  (B0)
            fail drop/VDD: 6.2981 % (at most 2), 44.1 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.516 % (at most 2), 45.6 mV at u_lane3 (204.12, 28.22) [open: tool: ...]

The A0 top's run is not a verdict on T25. Its drc check found no GDS at
16:45, because ``make check-slack``, started at 16:42 beside it, depends on
the final databases and wrote the top's final files again while the run
read them. Its levels check found that the partitions' A0 GDS had been
written again (at 16:20 and 16:25, by the make that built T25, whose GDS
merge reads them) after their own runs had judged them, and the GDS writer
stamps the date, so no partition run had judged the files that the top
read; for the same reason it took no partition's power (5.5 mW in all) and
its drop check read 0.31% and 0.64%, which is no reading of the top's
drop. The partitions' final DEFs kept their checksums, so their verdicts
stand for their layouts. Every other check of the run passed: setup +42.2
ps, hold +7.1 ps, data transition 85.9 ps, routing with no marker, bench
15 of 15, mutants 29 of 30 and 18 of 20. A clean ``make signoff`` runs the
own checks only after every sign-off run, and builds every file once.

The project's own checks gave flat timing across the levels of +15.1 ps
setup and +8.3 ps hold at A0 and +2.5 ps and +3.3 ps at B0 (10 ps of hold
uncertainty), data transition 98.2 ps (A0) and 76.7 ps (B0), clock 57.2
and 57.9 ps, SLVT 7.8% of all cells, the B0 hold cells at 5.72% (lane),
0.67% (sequencer) and 6.55% (top) of each level's cell area, scan shift
through all 40 chains and four-state reset on the A0 and B0 netlists,
equivalence of every level's routed netlist with the RTL at both
revisions, and the top's drop on its grid fed at the bumps of 1.606%
(VDD) and 1.322% (VSS), 2.370% and 2.021% with a lane's own. Their one
miss is the port skew of the top's reduction registers, listed in
``signoff/pending``:

.. code-block:: text

   OPEN port skew slow clk vector_unit: 942 registers, insertion 521.4 ps against 500.9 ps,
        farthest +54.3 ps at u_reduce.red_sum[25]$_DFF_P_, target within 42.6 ps of the mean

The sign-off drop check of the B0 top read 6.30% (VDD) and 6.52% (VSS), with each
partition's whole current at one node in its middle as in release 1.1, so
the ``tool:`` rows stay in ``signoff/pending`` with R3's figures at B0.

5. Release run R4
=================

Release run R4 is one ``make signoff SIGNOFF_TOP_SLOTS=2
SIGNOFF_TOP_JOBS=5`` in a fresh clone of commit ``75be6ae`` with an empty
build folder, followed by ``make handoff HANDOFF_RUN=R4`` in the same
clone. The B0 top's sign-off process was marked as the kernel's first
choice under memory pressure, and nothing else wrote to the clone while it
ran. Every final DEF of A0 and B0 came out byte-identical to those of R3
(L30, S8, T25, L31, S9 and T27). The steps are listed below.

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
synthesis, layout, B0 ECO               20:31-20:47   every level to GDS at A0 and B0
lane A0 sign-off (-j 4)                 20:47-21:27   PASS
sequencer A0 sign-off (-j 4)            20:47-21:09   PASS
sequencer B0 sign-off (-j 4)            21:09-21:32   PASS
lane B0 sign-off (-j 4)                 21:27-22:08   PASS
top A0 sign-off (-j 5)                  22:08-01:05   OPEN (ir, listed as ``tool:``)
top B0 sign-off (-j 5)                  22:08-01:01   OPEN (ir, listed as ``tool:``)
own checks of A0 and B0                 01:05-01:21   every check passes or is listed
======================================  ============  ==========================================

::

    SIGNOFF PASS vseq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN vector_unit_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

    OPEN  ir           0 of 2 items passed, 2667 s                                  (A0)
            fail drop/VDD: 6.2964 % (at most 2), 44.1 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.5141 % (at most 2), 45.6 mV at u_lane3 (204.12, 28.22) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 10632 s                                 (A0)
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
            note: 204748 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s                                     (A0)

The sign-off figures of the partitions equal R3's. The tops' figures are
given below, with R3's for the A0 top, whose run in R3 took no partition
power and found no GDS.

==============================  ==============  ==============  ==============
Figure                          Top A0, R3      Top A0, R4      Top B0, R4
==============================  ==============  ==============  ==============
Setup slack (slow)              +42.2 ps        +42.2 ps        +42.2 ps
Hold slack (fast)               +7.1 ps         +7.1 ps         +2.1 ps
Data transition                 85.9 ps         85.9 ps         71.7 ps
Power (typical)                 5.5 mW          409.1 mW        409.2 mW
Drop, VDD and VSS               no reading      6.30%, 6.51%    6.30%, 6.52%
drc                             no GDS          0 markers       0 markers
levels                          FAIL            PASS            PASS
==============================  ==============  ==============  ==============

The drop check draws each partition's current at one node in its middle,
as before, so its rows stay listed as ``tool:`` in ``signoff/pending``
with R4's figures. The project's own checks read the same figures as in
R3: flat timing +15.1 ps setup and +8.3 ps hold at A0, +2.5 ps and +3.3 ps
at B0; data transition 98.2 ps (A0) and 76.7 ps (B0), clock 57.2 and 57.9
ps; the top's drop on its grid fed at the bumps 1.606% (VDD) and 1.322%
(VSS), 2.370% and 2.021% with a lane's own; B0 hold cells 5.72% (lane),
0.67% (sequencer) and 6.55% (top); equivalence of every level at both
revisions; scan shift and four-state reset on the A0 and B0 netlists. The
one miss is the listed port skew of the top's reduction registers, +54.3
ps (A0) and +54.2 ps (B0) against 42.6 ps. ``runs/signoff.csv`` changed
only in the A0 top's power, from R3's 5.5 mW to 409.1 mW.

The sign-off runs simulated the testbench of ``75be6ae``. The ``chain``
run's stores of masked loads with late credit came after it, and
``signoff run signoff/LEVEL.toml --only bench,mutants`` was run on commit
``741261a`` for every level in a clone of their own: every bench run
passed, and the mutant check caught 29 of 30 and 18 of 20 (top), 29 of 30
and 17 of 20 (lane), and 29 of 30 and 17 of 20 (sequencer), against R4's
29, 28 and 29 of 30 and 18, 17 and 17 of 20; the lane's mutant 3 is now
caught. A check of a read and a write of one
address in one cycle, added to the register file model on the way, was
taken out again, because the model is one of the locked testbench files
and sign-off's lock check failed on it. Coverage and gate-level simulation
were not run again with the new phase.

6. Sign-off rounds R5 and R6
============================

Two RTL changes after release 1.2 (specification, section 12) needed new
databases of the sequencer and the top: a store may leave the op queue
early, and the register port starts an access only while ``reg_req`` is
high. Both rounds ran in the clone of release run R4, brought forward to
the new commits with its build folder kept, so that the make rebuilt only
what changed; the lane, synthesized and laid out again there because the
RTL package's comments changed, came out byte-identical to L30 and L31.

Round R5 was one ``make signoff`` at commit ``897fda4`` on S10 and T28
(A0), S11 and T29 (B0). The lane's A0 run passed. The sequencer's A0 run
failed its mutant check: 25 of 30 caught in the draw of all mutants,
against 85%, with two survivors in the new early-store logic (a bit of
the hazard compare and of the mark of the ops ahead stuck at 1, which only
make the store wait). The continuous integration run on that commit also
failed the floorplan check: the sequencer's synthesized cells filled 68.7%
of its core at the start, against 66% +-2. The round was stopped before the
tops. Commit ``4321549`` selects only the fields that differ between
stores for the early store and derives the marks of the ops ahead from the
place of the oldest load or store (67.8%, with every testbench run giving
the same cycle counts), and round R6 built S12, T30, S13 and T31 from it.
A first start of R5 at commit ``ff9f241`` was stopped when the bench
failed under sign-off's simulator: the new reset test changed the pins on
the clock edge, which races the front end's registers there; the test now
drives them 1 ns after the edge (commit ``897fda4``).

The steps of R6 are listed below, with the lane's A0 run of R5.

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
lane A0 sign-off (R5, -j 4)             05:20-06:11   PASS
sequencer A0 sign-off (R5, -j 4)        05:20-05:58   FAIL (mutants, 25 of 30)
synthesis, layout, B0 ECO (R6)          06:01-06:08   sequencer and top rebuilt, lane unchanged
sequencer A0 sign-off (-j 4)            06:08-06:38   PASS
sequencer B0 sign-off (-j 4)            06:38-07:05   PASS
lane B0 sign-off (-j 4)                 07:01-07:47   PASS
top A0 sign-off (-j 6)                  07:05-09:32   FAIL (drc, one marker); ir open as ``tool:``
top B0 sign-off (-j 6)                  07:47-10:06   FAIL (drc, the same marker); ir open as ``tool:``
own checks of A0                        09:44-09:52   pass, or listed (flat setup)
own checks of B0                        10:07-10:11   B0 top's hold cells over 7%, flat setup; listed
======================================  ============  ==========================================

The lane's B0 run of R5 never started: its make waited for a job token
from the make of the round that had been stopped, and the run was made in
R6 instead. Round R5's first start, at commit ``ff9f241``, is not counted.

::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vector_unit (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL vector_unit_b0 (not signed off): 28 passed; failed: drc; open: ir; not applicable: antenna, rebuilt, faults, record

    FAIL  drc          3 of 4 items passed, 8824 s                                  (A0)
            fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (195.79, 51.82) in vector_unit
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
    OPEN  ir           0 of 2 items passed, 2062 s                                  (A0)
            fail drop/VDD: 6.2963 % (at most 2), 44.1 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.5151 % (at most 2), 45.6 mV at u_lane3 (204.12, 28.22) [open: tool: ...]

The drc marker lies between two V6 cuts of one net, 40 nm apart, against
45 nm: ``net5773`` reaches the pin ``cmd_mac_b_byp[1]`` of ``u_lane3`` on
M6 at (195.792, 51.784), climbs to M7 and comes down again 72 nm further
north, where its M6 wire leaves east. The router's own check reported no
violation there. The net to the same pin of ``u_lane2`` takes the same jog
with 120 nm between its cuts. The mend is an ECO of the routed top that
routes the net again without the jog, and a new sign-off run of the top.

The figures of the tops are given below, with R4's.

==============================  ==============  ==============  ==============  ==============
Figure                          Top A0, R4      Top A0, R6      Top B0, R4      Top B0, R6
==============================  ==============  ==============  ==============  ==============
Setup slack (slow)              +42.2 ps        +11.4 ps        +42.2 ps        +11.4 ps
Hold slack (fast)               +7.1 ps         +6.0 ps         +2.1 ps         +1.0 ps
Data transition                 85.9 ps         86.1 ps         71.7 ps         75.1 ps
Power (typical)                 409.1 mW        409.2 mW        409.2 mW        409.3 mW
Drop, VDD and VSS               6.30%, 6.51%    6.30%, 6.52%    6.30%, 6.52%    6.30%, 6.52%
drc                             0 markers       1 marker        0 markers       1 marker
Mutants, all and control        29/30, 18/20    29/30, 19/20    29/30, 18/20    29/30, 19/20
==============================  ==============  ==============  ==============  ==============

The top's setup fell from +42.2 ps to +11.4 ps on the path from the pin
``ld_valid`` to the clock gates of the four west load slices, whose port
buffer the flow keeps from the repairs after the tree (BUFx2), and which
the flow read at +11.1 ps. The project's flat timing reads it at -2.5 ps,
because it takes the input budget from the mean of every register; it is
listed as ``flat_setup``. The project's own checks of A0 read: placed setup
+11.1 ps (lane), +54.0 ps (sequencer), +32.7 ps (top); routed +19.0, +18.4
and +11.1 ps; flat hold +8.2 ps; data transition 98.2 ps and clock 57.2 ps
across the levels; SLVT 7.8% (lane), 11.2% (sequencer), 4.3% (top), 7.9% in
all; start utilization 61.7% and 67.8%; the top's drop on its grid fed at
the bumps 1.607% (VDD) and 1.322% (VSS), 2.372% and 2.021% with a lane's
own; the top's registers on partition pins within 42.6 ps of the mean
(+29.5 ps at the reduction registers, where T25 read +54.3); equivalence of
every level; scan shift of all 40 chains and the four-state reset at RTL
and on the routed netlists. At B0: the ECO changed 0.393% (lane), 0.018% (sequencer) and 1.66% (top) of the cells; hold cells 5.72% (lane), 0.82% (sequencer) and 7.48% (top) of the cell area, the top over its limit of 7% and listed as ``b0_hold_area_vector_unit`` (69.4 um2 of its 120.2 um2 on the lanes' store outputs into the east registers, 54.5 um2 in T25); flat setup -5.2 ps, listed as ``b0_flat_setup``, and hold +3.2 ps; data transition 76.7 ps and clock 57.9 ps; equivalence of each B0 netlist with the RTL; scan shift on the B0 netlists.

After R6, the chain run gained the early store's checks in every place of
the queue (commit ``c017e64``). ``signoff run signoff/LEVEL.toml --only
bench,mutants`` on it, each in a clean clone: top 29 of 30 and 19 of 20,
sequencer 29 of 30 and 18 of 20 (its R6 survivors 12 and 22 now caught),
and, on ``c5adb75``, lane 29 of 30 and 17 of 20, every bench run passing.
The continuous integration run passed on commits ``3eecea9`` (07:11-07:55)
and ``d47d37c`` (10:15-10:48); the commits after it change documents only.
Coverage, gate-level simulation and the rest of the sign-off runs were not
run again with the new chain run.

7. Load path by slot, and round R7
==================================

Two cases of the chain run failed the load-to-store bound on the RTL of
round R6. A load waiting for an older writer of its register held the
beats of every later load, because the lanes read their load buffers in
order of arrival, and ``vnop`` at the head took the dispatch cycle from an
early load and store. Commit ``cd7a969`` gives each load a slot in the
load buffer as it enters the queue, sends the slot with each load command
(lane pin ``cmd_ld_slot``), frees slots in order of arrival, holds back in
the queue a load with an older writer in a compute walker while later
loads pass it, and lets a cleared load or store go ahead of the head
(specification, section 12). The first version dispatched a load other
than the one that the queue removed, because the queue's search had moved
on between the cycle that cleared a load and the cycle that took it; the
``memory`` run found it, and a load is now cleared only while the search
still finds it.

===========================================  ================  ================
Chain run, cycles from beat to east pins     ``4321549``       ``cd7a969``
===========================================  ================  ================
Behind ``vld v21`` waiting for ``vmac v21``  22 (16), 55 (4)   10, 10
The same behind three more ``vmac``          67 (16), 244 (4)  10, 10
Behind 9 to 12 ``vnop``, beats 3 or 5 later  19 to 22          10 to 11
``load_to_store_cycles``                     67 (16), 244 (4)  11, 11
===========================================  ================  ================

The layout of the new RTL needed four changes of the flow, each found on a
run that it then mended.

- Sequencer area (S14). At synthesis's default effort the sequencer came to
  2,394 um2 and 70.9% of its fixed core at the start of placement, against
  66% and the floorplan check's 2 points. At ``-effort max`` it came to
  2,283 um2 and 67.9%, with placed setup +42.2 ps (tools/README.rst,
  section 4).
- Lane pins (L32). With the new pins the IO placer crowded the lane's
  command pins into the last 25 um of their 100 um span, and the detailed
  route stood near 9,000 violations after ten iterations, when it was
  stopped. The lane's pins are now placed from a fixed map, L30's with the
  six new pins in a gap of it (``flow/vlane/pin_map.tcl``).
- Clock transition (L33, L34). L33 routed cleanly, but four clock pins on
  the lane's trunk read 64 to 68 ps against 60 ps, where the tree's own
  check had read 45 to 52 ps on placement estimates. Repeaters added after
  routing (L34) brought them to 56.9 ps, but put the lane's west half
  27 ps after its east half: the project's flat check then read hold
  -12.6 ps at the top's store outputs (T33) and its port check the lane's
  load registers +52.6 ps from the mean. The lane's tree builder now
  buffers tree wires over 50 um and balances with them (L35), and the step
  after routing sizes a driver first and adds a repeater only to a largest
  driver; in L35 it added one repeater, for five loads of a gated clock
  net, and the clock pins read 55.9 ps at most.
- V6 cut spacing (T32). The top over L33 had a pair of V6 cuts 40 nm apart
  at a lane pin, as in R6, which the router's rules allow (34 nm) and the
  kit's deck does not (45 nm). ``scripts/cut_spacing.py`` finds such pairs
  in a routed DEF, and the top's marker step routes their nets again under
  an M7 keep-out. T34 needed two rounds for two pairs; in T36 two pairs
  came back on the next M7 track in each of the three rounds, so the top's
  own step (``flow/scripts/top_route_cuts.tcl``) adds rounds that keep
  their keep-outs, on M6 over the outer cut's track and on M7 over the
  pair, and T37 came clean in its fourth. ``make check-cuts`` reads none in
  T37 and T38.
- Port buffer (T34). Both top sign-off runs of T34 and T35 failed the
  electrical check: the placer's port buffering had passed op_valid by,
  whose one load is a gate of the west unit. The top's step after global
  placement buffers any such input (T36 on).

===================================  ==============  ==============  ==============
Project check (A0)                   R6 (T30)        T34             R7 (T37)
===================================  ==============  ==============  ==============
Flat setup, slow                     -2.5 ps         +11.2 ps        +11.2 ps
Flat hold, fast                      +8.2 ps         +8.3 ps         +8.6 ps
Port registers, farthest, slow       +29.5 ps        +41.6 ps        +67.9 ps
Clock transition                     57.2 ps         55.9 ps         55.9 ps
Top hold cells (A0 and B0, B0 ECO)   7.48%           6.47%           5.79%
V6 cut pairs under 45 nm             1               0               0
===================================  ==============  ==============  ==============

The op_valid buffer moved the top's placement, and the tree builder left
the reduction registers 36.2 ps off the latency that the clock plan asks
(its own report): the project's check of registers on partition pins reads
+67.9 ps there and +44.1 ps at the sequencer's command registers, against
42.6 ps, where T34 read +41.6 ps. It is listed (``levels_port_skew`` and
its B0 twin); sign-off's own window covers the top's port paths, which
this does not concern.

Round R7 ran the whole sign-off with ``--record`` in a fresh clone of
``cf6b9f4`` (``runs/signoff.csv`` holds the partitions' rows of R7 and the
tops' rows of R6). Run side by side, the tops' runs and the partitions'
outgrew the 47 GB of the machine: the kernel ended the lane's and the
sequencer's first runs, and the CI run beside them was stopped. The
partitions then ran on their own, with the A0 top's run paused for
13 minutes, and passed:

==========================  ==============  ==============  ==============  ==============
Sign-off (R7)               lane A0         lane B0         sequencer A0    sequencer B0
==========================  ==============  ==============  ==============  ==============
Verdict                     PASS            PASS            PASS            PASS
Setup, hold                 +15.4, +8.9 ps  +11.4, +3.9 ps  +20.0, +12.2    +20.0, +7.2
Worst data transition       96.7 ps         76.7 ps         77.3 ps         67.6 ps
Drop                        0.705%          0.705%          0.397%          0.397%
Mutants, all and control    29/30, 17/20    29/30, 17/20    28/30, 18/20    28/30, 18/20
==========================  ==============  ==============  ==============  ==============

The top's runs (T37 and T38) passed every check that they reached, but
their drc had checked 83 and 79 of its 230 windows when they were stopped
at the session's end, and the routing check and the mutants had not run.
The A0 run's drop check took the partitions at Liberty's power, because it
began before the lanes' run had written theirs, and passed; a run of the
power and drop checks alone afterwards (404.8 mW) reads 6.22% and 6.43%,
at the lanes' single nodes, as before:

    OPEN  ir           0 of 2 items passed, 852 s
        fail drop/VDD: 6.2181 % (at most 2), 43.5 mV at u_lane0 (204.12, 243.99)
        fail drop/VSS: 6.4339 % (at most 2), 45 mV at u_lane3 (204.12, 28.22)

The project's own checks of R7's databases passed but for the port check
listed above: placed and routed slack (with the two listed placed misses),
scan shift and reset simulation at A0 and B0, equivalence of every level
and of each B0 netlist with the RTL, flat timing, transitions, SLVT,
utilization, channels, the drop check (1.587% and 1.305% on the top), the
B0 hold cells and changed cells, and the cut pairs. Continuous integration
passed on ``bbeac10`` in 2,526 s.

8. Round R8
===========

Round R8 ran the whole sign-off of every level at A0 and B0 again, with
``--record``, in the clone of round R7 brought forward to ``d5048ce``, on
the databases that the make of ``5ef9c7c`` had built there. That build
wrote every DEF byte for byte as R7 had, but wrote each GDS anew, and a
GDS carries the date of its writing: the partitions' GDS no longer had the
checksums that their R7 runs had read. The tops' runs of R8 were first
started on the partitions' R7 runs; the B0 top's power check then took the
partitions at Liberty's power (0 W) and its drop check passed at 0.41%, a
figure of no worth, and both runs were stopped, the A0 run after the
kernel had ended it once for memory beside a continuous integration run.
The partitions' runs were then made again on the present GDS, and the
tops' runs after them, side by side and alone on the machine.

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
lane A0 sign-off (-j 4)                 19:48-20:42   PASS
lane B0 sign-off (-j 4)                 19:48-20:43   PASS
sequencer A0 sign-off (-j 3)            19:48-20:31   PASS
sequencer B0 sign-off (-j 3)            19:48-20:32   PASS
top A0 sign-off (-j 7)                  20:43-23:09   FAIL (drc, the stale open item); ir open
top B0 sign-off (-j 7)                  20:43-23:15   FAIL (drc, the same); ir open
======================================  ============  ==========================================

The partitions' figures are R7's to the digit (``runs/signoff.csv`` is
unchanged by their records). Each top's power check counted every lane
at its own run's 98.05 mW (B0: 98.07 mW) and the sequencer at 6.81 mW.
While the two tops' power and drop checks ran at once, the B0 run was
held for 3 minutes until the A0 run's drop check had freed its memory.

::

    SIGNOFF PASS vlane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vseq_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vector_unit (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL vector_unit_b0 (not signed off): 28 passed; failed: drc; open: ir; not applicable: antenna, rebuilt, faults, record

    FAIL  drc          3 of 4 items passed, 8730 s                                  (A0)
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row vector_unit:drc:rule/V6.S.1-2-3: remove the row
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
    OPEN  ir           0 of 2 items passed, 1743 s                                  (A0)
            fail drop/VDD: 6.2181 % (at most 2), 43.5 mV at u_lane0 (204.12, 243.99) [open: tool: ...]
            fail drop/VSS: 6.4339 % (at most 2), 45 mV at u_lane3 (204.12, 28.22) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 8682 s                                  (A0)
    PASS  levels       2 of 2 items passed, 0 s                                     (A0)

The drc check's deck passed on both tops, with no marker in a judged rule
in any of its 230 windows; the check failed only on its open item of round
R6 (a pair of V6 cuts 40 nm apart, which the top's routing step now routes
again), under which nothing failed. The rows are removed at ``1839447``, and the
drc check alone of the A0 top there (``signoff run
signoff/vector_unit.toml --only drc -j 14``, 23:18-00:03) reads::

    PASS  drc          3 of 3 items passed, 2722 s
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others

Every other check of the whole runs passed but the drop check, which is open on its
``tool:`` items, with each partition's whole current drawn at one node in
its middle, as in every round. The figures of the tops:

==============================  ==============  ==============
Figure (R8)                     Top A0          Top B0
==============================  ==============  ==============
Setup slack (slow)              +30.3 ps        +30.3 ps
Hold slack (fast)               +8.1 ps         +3.1 ps
Worst data transition           64.4 ps         72.6 ps
Power (typical)                 404.8 mW        404.9 mW
Drop, VDD and VSS               6.22%, 6.43%    6.22%, 6.44%
drc markers in judged rules     0               0
Mutants, all and control        29/30, 19/20    29/30, 19/20
==============================  ==============  ==============

The tops' surviving mutants are a lane bank's macro read enable held at 1
and the sequencer MAC command register's load condition held at 1, both
covered by the formal proofs of the design review, section 9.


9. Round R9
===========

Round R9 built every level again and ran the whole sign-off of every level
at A0 and B0 with ``--record``, in a new checkout of commit ``aa1b0cc``
on a machine whose build folder was empty. The layouts' inputs are those
of round R8.

The make of all levels stopped at once under ``make -j 3``: the stock
flow's placement stage of the lane and of the sequencer raced its
floorplan stage for the floorplan's constraints file. Each level was then
built by a make of its own, with no ``-j``: the lane and the sequencer
side by side, then the top beside the partitions' B0 ECOs, then the B0
top. Commit ``9fe814a`` runs the stock flow's stages one at a time under a
parallel make; with it, ``make -j 3 -f flow/flow.mk place-vlane
place-vseq`` placed both partitions, with placed DEFs byte-identical to
those of the serial makes.

Every figure of the flow's reports came out as in L35, S15, T37, L36, S16
and T38: routed setup and hold, cells and router markers. The partitions'
sign-off records wrote every figure as round R8 had, wire lengths and
power among them, so that ``runs/signoff.csv`` kept its content.

======================================  ============  ==========================================
Step                                    Time (UTC)    Result
======================================  ============  ==========================================
synthesis; lane and sequencer, A0       00:57-01:15   routed, GDS and views
top A0; lane and sequencer B0 ECO       01:15-01:21   routed, GDS
top B0 ECO                              01:22-01:24   routed, GDS
lane A0 sign-off (-j 4)                 01:22-02:32   PASS
lane B0 sign-off (-j 4)                 01:22-02:33   PASS
sequencer A0 sign-off (-j 3)            01:22-02:15   PASS
sequencer B0 sign-off (-j 3)            01:22-02:14   PASS
continuous integration run, ``aa1b0cc`` 01:27-02:37   passed (4,196 s, beside the partitions)
the project's own checks                02:35-03:37   every check passes or is listed
top A0 sign-off (-j 7)                  02:34-03:24   ended by the kernel for memory
top B0 sign-off (-j 7)                  02:34-07:15   OPEN (ir, listed as ``tool:``)
top A0 sign-off again (-j 8)            03:38-08:18   OPEN (ir, listed as ``tool:``)
======================================  ============  ==========================================

The two tops' drop checks ran at once, at 03:14 and at 03:23. A watch on
the free memory held the B0 run for about a minute each time, but at 03:23
the free memory fell below 1 GB within seconds and the kernel ended the A0
run. That run had passed every check that it had reached and read the drop
check open on its ``tool:`` items. The A0 run was started again at 03:38,
while the B0 run was past its drop check, and the watch then held the B0
run whenever the free memory fell below 6 GB.

The project's own checks on R9's databases read as in round R7: flat setup
+11.2 ps (B0 +1.0 ps) and hold +8.6 ps (B0 +3.6 ps), data transition
97.3 ps (B0 75.9 ps) and clock 55.9 ps (56.2 ps), placed setup -25.5 ps
(lane) and -34.8 ps (top), both listed, routed setup +11.2, +13.1 and
+29.8 ps, scan shift through all 40 chains and reset at A0 and B0, every
level and each B0 netlist equivalent to the RTL, the registers on
partition pins +67.9 ps (listed), no V6 cut pair under 45 nm, the B0 hold
cells (lane 6.05%, top 5.79%), and the drop check 1.587% (VDD) and 1.305%
(VSS) on the top, 2.292% and 2.010% with a lane's own.

The tops' runs ended at 08:18 (A0) and 07:15 (B0) and read::

    SIGNOFF OPEN vector_unit (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN vector_unit_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    PASS  routing      6 of 6 items passed, 16825 s                    (A0)
    PASS  routing      6 of 6 items passed, 16798 s                    (B0)

Their records left ``runs/signoff.csv`` as round R8 had written it: setup
+30.3 ps at both, hold +8.1 ps (A0) and +3.1 ps (B0), 404.8 and 404.9 mW,
11,634 and 11,719 cells, no router marker. The drop check is open on its
``tool:`` items with the figures of round R8 to the digit (6.2181% and
6.4339% at A0, 6.2194% and 6.4353% at B0, the same voltage at each
partition's node). The tops' mutants left 8 and 105, as in R8.

::

    PASS  drc          3 of 3 items passed, 12380 s                      (A0)
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 15660 s                      (B0)
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
