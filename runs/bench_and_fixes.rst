.. ===========================================================================
.. bench_and_fixes.rst : first bench runs and the fixes that followed
.. ===========================================================================

====================================
First Bench Runs and Their Fixes
====================================

1. What was run
===============

The top-level bench was run through ``signoff run
signoff/vector_unit.toml --only lock,design,bench`` on commit ``3a00d9a``
and again on ``1608751``, in fresh clones of the repository. The first run
had 9 of its runs, the second all 11. Each level was then placed again
(runs L5, S3 and T6 of the table in ``README.rst``).

2. Failures and causes
======================

The first run failed four runs of the bench:

::

    fail run/test=chain: CHECK FAIL: compare to masked consumer takes 9 cycles, above 8
    fail run/test=memory: CHECK FAIL: cycle 1335: store beat of dump v27 ... group 0 differs
    fail run/test=reset_core: CHECK FAIL: cycle 510: store beat sent without credit
    fail run/test=reset_both: CHECK FAIL: cycle 576: store beat sent without credit

- chain: the lane returned its partial mask summaries from a register loaded
  at the end of the C6 write, one cycle after the write. The summaries are
  now computed in C5 from the write that follows and leave with the write in
  C6, and the distance is 8 cycles.
- memory: the load command carried no element type, so a masked c16 or r32
  load took its mask per 16-bit slot. The command now carries
  ``cmd_ld_etype``.
- reset_core and reset_both: a credit pulsed before ``op_ready`` first rose
  after reset was counted. The top now counts credits only from that cycle.

The sequencer's unit bench also showed that a chained ``vmac``, masked
``vadd`` and ``vst`` ran at 2.01 cycles per group, because the masked add's
partial result sent the store to a macro read, a fifth bank read per group.
A masked ALU op whose destination is one of its sources now keeps that
source in its inactive elements (``cmd_alu_keep``), its result is whole,
and the chain runs at 1.03 cycles per group.

3. Results
==========

The table below compares the two bench runs.

===========================================  ===============  ===============
Figure                                       ``3a00d9a``      ``1608751``
===========================================  ===============  ===============
Runs passed                                  5 of 9           11 of 11
``cycles_per_active_group`` (workload)       1.0223           1.0229
``lane_mults``                               16               16
Load to store at the pins, cycles            9                10
Compare to masked consumer, cycles           9                8
===========================================  ===============  ===============

The load-to-store distance grew by the store register that now stands at
the lane's east edge, and stays within the bound of 12 cycles.

4. Placement after the fixes
============================

The reduction now registers the lanes' partial sums on entry, the reset
has one distribution register for each partition, ``op_ready`` comes from a
register at the west edge, and the scan pins are false paths in the
functional mode, where ``scan_en`` holds every flop on D. The top went from
-372.1 ps (run T5 repeated on ``3a00d9a``) to -228.0 ps, and its worst ends
are now the register read mux and the event counters. The lane went from
-62.1 ps to -81.4 ps: its cells grew from 47,965 to 53,221 with the new
command fields, the east store register and the summary path, so the
outline of ``3a00d9a`` held it at 66.7% and not 62%, which the floorplan
check refused. The outline was then computed again: run L6 placed the lane
at 61.0% at the start and reached -89.3 ps, with 108 of its misses in the
MAC's partial products and 38 in its reduction rows, and a trial global
route still overflows by 30,948 tracks on the west-east layers.

The register block then decoded its read address at capture and registered
its read data before the acknowledge, and the counters' clear was
registered before its fan-out. Run T8 placed the top at -181.5 ps, with
these worst ends:

::

    u_reset.u_sync.first_stage$_DFF_P_/D             808.58  990.09  -181.51 (VIOLATED)
    u_lane0/red_sum[29] (vlane)                      653.75  829.89  -176.14 (VIOLATED)
    u_broadcast_south.lane_mac_valid$_SDFF_PP0_/D    783.85  957.49  -173.64 (VIOLATED)

The first is the wire from the south reset pin to the synchronizer, the
second the reduction sum carried to lane 0, the third the fan-out of the
broadcast valid bits. Each is a placement matter: the synchronizer and the
reduction must be held beside their pins and lane 0, which the next runs
must do. Every level's placed netlist was proved equal to its RTL.

5. Not checked
==============

No run has a clock tree or routing, so hold figures are those of ideal
clocks, and no transition or drop figure exists.
