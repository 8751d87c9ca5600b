.. ===========================================================================
.. top_hold.rst : the top's hold cells, cause and clock plan
.. ===========================================================================

===========================================
Top-Level Hold Cells: Cause and Clock Plan
===========================================

1. Cause
========

Run T18, the top of release 1.0, holds 5,932 hold cells, 25.38% of its
cell area (503.6 of 1,983.8 um2), against the 7% that B0 allows. The top
was built again from commit ``022e082`` with a report of each interface's
timing added before its hold repair, and the report's tree stage came out
equal to T18's. Each chain of hold cells was then walked from its source
to its loads in T18's final database (``flow/scripts/top_hold_classes.tcl``),
which gives the classes below.

=====================================  ======  ======  ===========
Source to loads                        Chains  Cells   Area (um2)
=====================================  ======  ======  ===========
West inputs to west registers          606     3,239   281.0
Lanes to east registers                511     2,411   201.0
Sequencer to broadcast registers       48      100     8.5
Lanes to reduction registers           20      28      2.0
Register to register inside the top    73      87      6.2
Register port, scan ports and others   53      67      4.7
=====================================  ======  ======  ===========

No hold cell stands on a path into a partition pin. The cells are BUFx2
(3,371) and BUFx4 (2,467), with 94 delay cells from the routed repair: the
platform's don't-use pattern bars the kit's delay cells at every other
stage, and the two buffers give the same delay per area (tool notes,
section 7). 2,275 cells came at the tree stage, 3,612 at global routing,
where the wires between partitions are released to repair, and 45 on the
routed wires.

The worst hold path of each class at the fast corner, before repair, is
listed below (``4_cts_paths_min_fast.rpt``). The constraints derate cells
and nets by 0.95 (early) and 1.05 (late), and the inputs' delays count from
the register nearest the mean arrival, ``u_reset.u_sync.second_stage``,
whose clock arrives at 296.4 ps (early). Launch is the launching clock pin
(early), capture the capturing one (late), and credit the clock
reconvergence pessimism taken back.

===========================  ===============================  ========  =========  =======  ==========  ======
Class                        Worst path                       Launch    Capture    Credit   Hold time   Slack
===========================  ===============================  ========  =========  =======  ==========  ======
West inputs to west          ``ld_data[453]`` to load slice   296.4     344.7      0.0      6.3         -44.8
                             3, bit 69 (behind its gate)      (ref.)
Lanes to east                lane 3 to store slice 3, bit 46  88.9      337.6      7.2      5.3         -22.7
                                                              (pin)
East to east                 store slice 0 to slice 1         289.0     339.3      19.9     6.0         -10.3
West to west                 load slice 2 to slice 3          297.5     343.8      28.6     5.7         +1.9
Reduction to reduction       entry to sum                     292.0     337.9      31.3     5.1         +1.2
Control to control           ``u_csr`` write data to scratch  293.1     338.7      31.3     7.0         +4.0
Sequencer to broadcast       sequencer to ``u_broadcast_``    109.2     337.6      12.1     6.3         +5.8
                             ``south``                        (pin)
``reg_addr`` to register     port to ``u_reg_front``          98.1      111.1      0.0      2.8         +5.8
port                                                          (ref.)
===========================  ===============================  ========  =========  =======  ==========  ======

The west path reads as follows (excerpt). Its two clock paths share the
tree's first five levels, but the check credits none of it, because the
launch side is the input's reference register.

::

       Cap   Slew  Delay   Time   Description
                     0.0    0.0   clock clk (rise edge)
      19.1    9.2   13.7   18.3 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
       9.7   11.6   16.0  293.7 ^ clkbuf_leaf_17_clk/Y (BUFx10_ASAP7_75t_L)
             14.3    2.7  296.4 ^ u_reset.u_sync.second_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     0.0  296.4 v input external delay
       1.6    7.6   13.6  310.9 v input501/Y (BUFx2_ASAP7_75t_R)
              7.6    0.2  311.2 v u_west.load_slice[3].slice_data[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          311.2   data arrival time
                     0.0    0.0   clock clk (rise edge)
      19.8    9.2   15.3   21.1 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
      10.4   11.7   23.2  266.0 ^ clkbuf_leaf_5_clk/Y (BUFx12_ASAP7_75t_L)
       1.5   12.1   15.1  286.3 ^ u_west.load_slice[3].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
             18.7    3.4  344.7 ^ u_west.load_slice[3].slice_data[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     5.0  349.7   clock uncertainty
                     0.0  349.7   clock reconvergence pessimism
                     6.3  356.0   library hold time
                         -44.8   slack (VIOLATED)

This confirms the reading that the top loses about 30 ps of hold on every
path between a top register and a port or a lane, and refines it. The top
flops sat at 500 to 521 ps (slow) and 308 to 323 ps (fast) after the tree,
with the lanes' clock pins at 89 to 135 ps (fast) and their registers about
200 ps behind them. On the inputs the loss is the whole 5% on both clock
paths, 32 ps at the fast corner (and 50 ps at the slow one), because the
timer gives no credit between an input's reference register and the
capturing register. Their west registers were 16 ps later than the
reference as well, behind the load slices' clock gates. On the lanes'
paths the shared trunk gives back 7 to 12 ps, since the trees split 10 to
20 ps above the lanes' clock pins. The partitions were aimed 20 ps ahead of
the top flops, and only lane 3 could be fed from higher in the tree, which
put its registers 31 to 40 ps (slow) before the top flops that they
exchange data with, where the other lanes lay within 16 ps of theirs.
Register-to-register paths inside the top get 20 to 42 ps of credit and
needed few cells.

2. Attempts
===========

Three attempts were built on T18's placement, each from the tree stage on
with the committed flow and settings on make's command line, and judged on
extracted wires.

- A1 keeps T18's tree and changes the repair only: the kit's delay cells
  are allowed after placement, hold is repaired to 5 ps above A0's
  uncertainty (B0's 10 ps) instead of 10 ps, and only at the ends that miss
  it.
- A2 adds the clock plan within sign-off's window for registers on port
  paths: the west registers asked -55 ps and the east -35 ps, and the
  partitions aimed 40 ps after the mean.
- A3 is the plan of the floorplan document (section 8): the west registers
  asked -90 ps, beyond the window, the east -20 ps, the partitions aimed
  25 ps after the mean. Built at first with A1's repair settings, it left
  B0 short (section 3); with hold repaired to 8 ps and 25 ps of setup kept
  in hand it is run T20.

The hold cells of each, by the interface they mend, are listed below, in
um2 of cell area.

=================================  =======  =======  =======  =======
Source to loads                    T18      A1       A2       T20
=================================  =======  =======  =======  =======
West inputs to west registers      281.0    94.9     47.0     31.5
Lanes to east registers            201.0    37.2     0.8      17.7
Sequencer to broadcast             8.5      0.4      --       1.0
Other                              13.1     2.4      2.9      9.8
Hold cells (count)                 5,932    1,693    580      975
Hold cell area                     503.6    134.9    50.7     60.0
Share of the top's cell area       25.38%   8.35%    3.25%    3.85%
=================================  =======  =======  =======  =======

Their timing at the tree stage (after the tree's repair, estimated wires)
and on extracted wires is as follows, in ps, with the sign-off constraints
of each mode.

===========================  =======  =======  =======  =======  =======  =======
Figure                       A1 tree  A1 end   A2 tree  A2 end   T20      T20 end
                                                                 tree
===========================  =======  =======  =======  =======  =======  =======
Setup, func, slow            +26.9    +27.4    +27.9    +42.5    -5.4     +31.1
Setup, func, fast            +212.3   +225.8   +181.9   +197.6   +162.1   +188.2
Hold, func, slow             -21.6    +14.3    +12.6    +16.9    +12.2    +15.5
Hold, func, fast             -22.7    +6.9     +2.7     +5.9     -2.7     +7.9
Setup, shift, slow           +6,485   +6,520   +6,468   +6,519   +6,468   +6,521
Hold, shift, slow            -21.6    +14.3    +12.6    +16.9    +12.2    +15.5
Hold, shift, fast            -22.7    +6.9     +2.7     +5.9     -2.7     +7.9
West registers, slow (mean)  --       -8.3     --       -36.0    --       -57.3
West registers, fast (mean)  --       -1.2     --       -23.0    --       -35.6
Flat setup, slow             --       +1.6     --       +1.6     --       +1.6
Flat hold, fast              --       +6.9     --       -1.8     --       +7.6
===========================  =======  =======  =======  =======  =======  =======

The tree stage's misses are mostly paths whose wires are held from repair
until global routing (the lanes' outputs into the east registers), and in
T20 the load enable, which the global routing stage's repair mends. Flat
timing joins every level's routed netlist and extracted parasitics
(``make flat-timing`` with the attempt's top); its setup figure is the
lane's own worst path in all three. T20's hold cells came 309 at the tree
stage, 568 at global routing and 98 on the routed wires.

A1 shows what the repair alone gives: the delay cells halve the area of
each nanosecond of padding, and mending only the ends that miss cut the
cells at global routing from 3,420 to 428 on one tree (tool notes, section
7), but the tree's deficit stays, and 8.35% is over the target. A2 keeps
the west registers inside the window, but only just: its earliest flop lies
40.5 ps before the mean at the slow corner on the flow's extraction, and
sign-off read T18's west registers 2.2 ps further from the mean than the
flow, which would take A2 to the 42.55 ps limit. Its flat hold also read
-1.8 ps, on the west registers into lane 1. T20 places the west registers
where the inputs' hold budget puts them, beyond the window, and lists them
in the top's sign-off settings. Built with A1's repair settings it took
49.1 um2 (3.16%); repaired to 8 ps with 25 ps of setup in hand it takes
60.0 um2 (3.85%). T20 is the top of release 1.1.

Before these, trials on the same placement edited the tree by hand, feeding
the root of the west registers' subtree and the east registers' from nets
higher in the tree. The clock slew at the moved buffer stopped the west
registers at -20 ps (slow), which left 6.2 to 7.0% of hold cells, and the
steps were too coarse for the east registers. Trials of the latencies
asked of the tree builder (-50 to -100 ps for the west registers) reached
-23 to -67 ps, not in order, with 3.2 to 5.8% of hold cells; the tool
notes list them.

3. B0 on T20
============

The first build of the plan, with hold repaired to 5 ps and no setup kept
in hand, met every own check at A0 but two. Flat timing read the load
enable into the west clock gates at -4.0 ps (the flow +17.9 ps), because
flat timing takes the port budgets from the mean of every register, the
lanes' included, which lie about 30 ps after the top flops; and sign-off's
timing group passed at A0 with +3.0 ps of hold but failed B0 at -2.1 ps,
2 ps below the flow's reading, while B0's flat hold read -0.6 ps. The top's
repairs therefore keep 25 ps of setup in hand and repair hold to 8 ps, and
the top was built again as T20.

The B0 ECO of ``flow/eco/b0_repair.tcl`` on T20 (run T21) added 63 cells
and resized 60 for transition, and added no hold cell: 1.07% of T20's
11,463 cells against 4%. Hold cells of A0 and B0 together are 3.84% of the
B0 top's cell area (60.0 of 1,563.0 um2, ``make check-eco``). The figures
are listed below, in ps.

=====================================  ======  ======
Figure                                 T20     T21
=====================================  ======  ======
Setup, func, slow (flow)               +31.1   +31.1
Hold, func, fast (flow, own revision)  +7.9    +2.9
Flat setup, slow                       +1.6    +0.5
Flat hold, fast                        +7.6    +2.5
Sign-off timing group, setup           +28.9   +28.9
Sign-off timing group, hold            +6.0    +0.9
=====================================  ======  ======

Sign-off's timing group (``--only timing``: parasitics, slack, corners,
clocks, electrical, sdc, constrained, exceptions) passed on both, its
clocks check noting that the 615 listed registers are not held to the mean
arrival. The cross-level check (``make check-levels`` and its B0 twin)
reports the same registers 41 to 50 ps (fast) and 69 to 81 ps (slow)
before the mean of all levels' port registers, and holds every other
register within the window. The whole sign-off of both and the rest of the
own checks are part of release run R2.

4. Not done
===========

The lanes-to-east split was not moved to the lanes' clock pins, which the
measured credit puts at 2 ps of gain. The east registers were not brought
to the mean: asking them for more than -20 ps moved the west registers as
well (the tree builder's reach is not smooth). A2 was not signed off; the
choice of T20 rests on the flow's extraction, on T18's sign-off reading of
the window and on A2's flat hold.
