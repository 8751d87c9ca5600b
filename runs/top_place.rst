.. ===========================================================================
.. top_place.rst : top placement over the partitions
.. ===========================================================================

======================
Top Placement
======================

1. Wires that go round the partitions
=====================================

Run T1 placed the top over the partitions' placed views and missed by
719 ps. Apart from the scan ports, the worst functional ends were the
reduction's first adder (-489 ps) and the mask summaries from lanes 0 and 3
into the sequencer (-322 ps). Their repeaters did not cross the lane in
between but ran round it, through the west strip:

::

    end                     start           slack   buffers  distance  length  detour
    u_seq/msum_any32[13]    u_lane3/clk     -322.4  13       99.85     441.27  4.419

Over a partition only M7 is open, and the layout tool's wire estimate, on
which the repair after placement works, takes such an area as closed and
leads the wires round it. A trial global route of the same net crosses
lane 2 straight on M7.

2. Runs
=======

The runs below tried to keep the wires of the top short.

=====  ======================================================  ========  ==========
Run    Change                                                  WNS (ps)  TNS (ps)
=====  ======================================================  ========  ==========
T1     stock placement, density floor plus 20%                 -719.2    -31,703
T2     top units held to regions beside the partitions         -558.7    -49,468
T3     T2 without timing-driven placement                      -1,415.3  -152,432
T4     T1 with point-to-point partition nets left unbuffered   -526.3    -17,604
T5     T4 on the later partition views                         -382.1    -5,724
T6     T5 with the wider sequencer                             -534.5    -2,133
=====  ======================================================  ========  ==========

The regions of T2 and T3 kept the units' registers where the data flow puts
them, but they also kept repair buffers out of the channels and strips,
which are the only places a repeater can stand, and the detours grew to 43
times the distance. They were dropped. T4 keeps the 1,701 nets that join a
partition pin to one or two other pins free of repeaters until global routes
exist (``flow/scripts/hold_crossings.tcl``), and releases them to repair
before global routing. The mask summary ends then meet.

3. Remaining misses
===================

In T6, 21 ends miss, 12 of them on scan paths. None of them is a matter of
placement settings:

- Scan paths in the functional mode: the scan output ports carry the
  functional output delay of 340 ps (``scan_out[38]``, -271 ps;
  ``scan_out[39]``, launched by ``reg_clk``, -149 ps), the lanes' scan
  inputs carry an input delay, and the scan input pin of a flop keeps its
  setup check although ``scan_en`` is held low
  (``u_csr.u_cycle_count.count[30]$_SDFFE_PP0P_/SI``, -534 ps, the last
  stage of chain 37, which ends on the flop nearest its output pin). The
  scan ports have budgets in the shift mode alone, so the constraints decide
  how these are timed in the functional mode.
- Reduction: the first adder takes the lanes' partial sums straight from
  the partition pins, in the cycle that the wires cross a lane
  (``u_reduce.pair_sum[1][28]``, -82 ps; -241 ps in T5). Registering the
  partial sums on entry, as the top's design describes, gives the wires a
  cycle of their own.
- ``op_ready`` (-154 ps): the sequencer's register drives the west pin
  across about 140 um, unbuffered until routing.
- Reset distribution: one register drives the reset of every top register
  and of the five partitions across the die in one cycle
  (``u_lane3/rst_n``, -24 ps; -229 ps in T4). The top's RTL can copy the
  distribution register for each partition and group of top units.

4. Not checked
==============

No top run has a clock tree or routes. The partitions are placed views with
ideal clocks, so the timing across their pins is an estimate.
