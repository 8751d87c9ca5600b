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

5. Registers fixed by their pins
================================

T8 missed by 181.5 ps at the pin reset. The synchronizer, the top's reset
register and the reduction had been left to the placer, which put each
where most of its loads pulled it, and repair then buffered the wires from
the far end round the lanes, through channels that the placer's spreading
had crowded. The three worst ends of T8 show it:

::

    end                                  start              slack  buffers  distance  length
    u_reset.u_sync.first_stage/D         rst_n             -181.5       22     288.4   522.1
    u_lane0/red_sum[29]                  u_reduce.red_sum  -176.1       12     130.1   445.7
    u_broadcast_south.lane_mac_valid/D   u_reset.top_rst_n -173.6       17     231.2   439.3

The first stage cannot stand at the south pin. The second stage cuts
op_ready at the west pin, which the specification (section 9.2) wants low
within 2 cycles of rst_n falling, so no register can follow it there, and
its wire has the 446 ps that the output delay leaves. The two stages of a
synchronizer stay together, for the resolution time. Both stages therefore stand
40 um west of the sequencer, and the pin reset, which has a whole period,
crosses the 185 um from the pin in about 390 ps.

``flow/scripts/top_place.tcl`` runs before the first global placement, so
that scan stitching sees the final places, and fixes these registers by
query:

- both stages of the core reset synchronizer, the ready register and the
  op and load valid registers, 40 um west of the sequencer;
- the store credit registers beside the sequencer's credit pin;
- the register port's reset synchronizer in the north margin on the centre
  line, where the pin placer then puts reg_rst_n;
- each partition's reset distribution register in the channel beside the
  middle row, at the x of that partition's reset pin, and the top's own on
  the centre line, each with its output inverter;
- the inverters that drive lane 0's reduction pins, straight below the pins
  under lane 1, so that the wire over lane 1 is the one held from buffering
  until global routing.

The register block and the reduction, with the logic that drives their
registers, are held in a region in the middle row east of the sequencer,
where the floorplan places the reduction. The region is sized for its cells
to fill 12% of it; over the whole row the counters stood up to 100 um from
their events. Pins keep their sides and spans.

The runs below compare the placement with and without the fixed registers
on the same inputs. T9 uses the netlist and views of T8. T10 and T11 use
the outline of commit ``465f5c0`` with the LVT top netlist and the
sequencer's later views.

=====  ===================  ========  ========  =========  ===========
Run    Registers            WNS (ps)  TNS (ps)  Hold (ps)  Slew misses
=====  ===================  ========  ========  =========  ===========
T8     placed freely        -181.5    -2,128    +8.3       903
T9     fixed by their pins  +62.3     0         +8.1       1,126
T10    placed freely        -290.9    -411      +2.0       1,045
T11    fixed by their pins  +47.8     0         +5.3       914
=====  ===================  ========  ========  =========  ===========

Placement moves far with the placer's seed, so each setting was also placed
with seeds 2 to 4 (the flow's own is seed 1). The table below gives the WNS
in ps; the second pair of rows uses the LVT netlist before the outline
changed.

========  ===================  ========  ========  ========  ========
Inputs    Registers            Seed 1    Seed 2    Seed 3    Seed 4
========  ===================  ========  ========  ========  ========
T8's      placed freely        -181.5    -312.1    -328.7    -103.8
T8's      fixed by their pins  +62.3     +55.4     +46.4     +64.6
LVT       placed freely        -267.4    -214.5    -109.5    -226.3
LVT       fixed by their pins  +38.4     +30.4     +35.3     +33.4
========  ===================  ========  ========  ========  ========

In T11 the worst ends are the counters and the reduction's adders, which
are limited by their own logic, and the paths named above keep their
margin:

::

    u_csr.u_cycle_count.count[31]/D        +47.8
    u_reduce.red_sum[30]/D                 +48.6
    u_reduce.red_sum[25]/D                 +55.8
    u_reduce.red_sum[28]/D                 +57.5
    u_reduce.red_sum[23]/D                 +59.6
    u_lane0/red_sum[16]                   +181.5
    op_ready                              +196.7
    u_west.lane_ld_valid[3]/D             +200.7
    u_csr.access_select[8]/D              +382.0
    u_reset.u_sync.first_stage/D          +430.4
    u_reg_front.u_reset_sync.first_stage/D   +3944.1

The slew misses are on nets held from buffering until global routing, and
more such nets cross a lane when the partial sums go to the region east of
the sequencer. The register port front end now stands by the register
block, not in the north margin: held in the margin, its crossings into clk
missed by up to 301 ps. None of these runs has a clock tree or routes, and
the fixed registers stay fixed in the later stages.
