.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

=================================
Vector Unit Integration Notes
=================================

1. Design
=========

The vector unit is delivered as one hard block, ``vector_unit``, for each of
the chip's eight cores. It holds the sequencer partition ``u_seq`` (module
``vseq``), four copies of the lane partition ``u_lane0`` to ``u_lane3``
(module ``vlane``), the top logic and 32 ``fakeregfile_128x64`` register
file macros of the ASAP7 kit. It runs at 1.175 GHz on ``clk``, with its
register port on ``reg_clk`` at 250 MHz. Its ports, registers and reset
behaviour are specified in the Vector Unit Interface, and its function in
the Vector Unit Specification.

The block is built at one value of ``LANE_MULTS``, the real multipliers per
lane, which is 4, 8 or 16 and sets the MAC rate to one group in
``16/LANE_MULTS`` cycles. Software reads the value from ``ID[7:0]``.

2. Instantiation
================

The block is instantiated by name with every port connected, as below. It
takes no parameter, since ``LANE_MULTS`` is fixed when the block is hardened.

.. code-block:: systemverilog

   vector_unit u_vector_unit (
     .clk       (core_clk),
     .rst_n     (core_rst_n),
     .op_valid  (vu_op_valid),
     .op_data   (vu_op_data),
     .op_ready  (vu_op_ready),
     .ld_valid  (vu_ld_valid),
     .ld_data   (vu_ld_data),
     .st_valid  (vu_st_valid),
     .st_data   (vu_st_data),
     .st_credit (vu_st_credit),
     .reg_clk   (cfg_clk),
     .reg_rst_n (cfg_rst_n),
     .reg_req   (vu_reg_req),
     .reg_we    (vu_reg_we),
     .reg_addr  (vu_reg_addr),
     .reg_wdata (vu_reg_wdata),
     .reg_ack   (vu_reg_ack),
     .reg_rdata (vu_reg_rdata),
     .scan_en   (test_scan_en),
     .scan_in   (vu_scan_in),
     .scan_out  (vu_scan_out)
   );

On a chip without scan, ``scan_en`` and ``scan_in`` are tied low and
``scan_out`` is left open.

3. Clocks
=========

The clocks are given below.

+-------------+--------+---------------------+--------+--------------------------------+
| Clock       | Edge   | Functional          | Shift  | Setup and hold uncertainty     |
+=============+========+=====================+========+================================+
| ``clk``     | south  | 851 ps (1.175 GHz)  | 10 ns  | 25 ps and 5 ps (10 ps in B0)   |
+-------------+--------+---------------------+--------+--------------------------------+
| ``reg_clk`` | north  | 4 ns (250 MHz)      | 10 ns  | 25 ps and 5 ps (10 ps in B0)   |
+-------------+--------+---------------------+--------+--------------------------------+

The two clocks are asynchronous to each other, and the block synchronizes
every crossing itself. The block's clock trees start at its clock pins, and
its Liberty views give their insertion delay at each corner. Port budgets
count from the mean clock arrival at the block's registers, not at its pins,
so the chip balances the registers that launch and capture port data against
that arrival. Both clocks must run while either reset is held.

4. Resets
=========

The resets are given below.

+---------------+----------+-----------------+------------------------------------------+
| Reset         | Clock    | Minimum length  | Clears                                   |
+===============+==========+=================+==========================================+
| ``rst_n``     | clk      | 16 cycles       | everything on ``clk``, the vector        |
|               |          |                 | registers left undefined                 |
+---------------+----------+-----------------+------------------------------------------+
| ``reg_rst_n`` | reg_clk  | 8 cycles        | the register port front end              |
+---------------+----------+-----------------+------------------------------------------+

Both are low active and may be asserted and released asynchronously, alone
or together and in any order, because each passes a synchronizer in its own
domain. ``rst_n`` reaches the partitions 4 cycles after the pin, so
``op_ready`` stays low for at least 5 cycles after ``rst_n`` rises. The
first op, load beat and credit come no earlier than the first cycle in which
``op_ready`` is high. The store credit count restarts at zero, so the store sink returns
its credits again after every ``rst_n``. The cycle-by-cycle port rules around
each reset edge are in the Vector Unit Interface, section 8.

5. Register port
================

The register port is a four-phase request and acknowledge handshake on
``reg_clk``, with 10 address bits and 32 data bits. The master holds the
address, write enable and write data with ``reg_req`` until ``reg_ack``
rises, and starts the next access only after ``reg_ack`` has fallen. The
access itself is performed on ``clk``, so its latency varies by a few cycles
of each clock. An access stalls for as long as ``rst_n`` holds the core, so
a master with a time-out must allow for a core reset. The register map is
in the Vector Unit Interface, section 7.

6. Scan
=======

Every flip-flop is a scan flip-flop, and the block has 40 chains on
``scan_in[39:0]`` and ``scan_out[39:0]``, assigned as below. No chain mixes
clocks, and none ends on a synchronizer's first stage.

+------------------------+--------------------------------+----------+----------+
| Bits                   | Partition                      | Chains   | Clock    |
+========================+================================+==========+==========+
| ``8*i+7`` to ``8*i``   | ``u_lane<i>``                  | 8 each   | clk      |
+------------------------+--------------------------------+----------+----------+
| 35 to 32               | ``u_seq``                      | 4        | clk      |
+------------------------+--------------------------------+----------+----------+
| 38 to 36               | top                            | 3        | clk      |
+------------------------+--------------------------------+----------+----------+
| 39                     | top, register port front end   | 1        | reg_clk  |
+------------------------+--------------------------------+----------+----------+

The block has two modes. In the functional mode ``scan_en`` is held at 0.
In the shift mode ``scan_en`` is 1, both clocks run at 100 MHz, and every
clock gate is held open through its test enable. ``scan_in`` and
``scan_out`` are timed only in the shift mode, with 3.0 ns of external
delay on each side. The chain lengths are those of the scan report of the
routed database. After shifting, both resets are applied at their minimum
lengths before functional operation, because the shifted state is not a
legal one.

7. Port budgets
===============

Port budgets count from the mean clock arrival at the block's registers of
the port's clock, at the corner being timed. The chip's driver is taken as a
``BUFx4_ASAP7_75t_R`` and every output load as 10 fF. An input budget is the
latest arrival of the input after the clock edge, as the chip delivers it;
an output budget is the latest time, after the edge, at which the block's
output is valid at its pin. The earliest figure is 0 ns on every port, so
the chip's own hold check starts at the clock edge.

The registers that capture the west inputs (``op_*`` and ``ld_*``) are
clocked ahead of the mean arrival, by about 57 ps at the slow corner and
36 ps at the fast one, and the east output registers about 16 ps and 8 ps
after it (floorplan document, section 8). The budgets below already count
these offsets: the inputs' setup is timed against the earlier capture, and
their hold, which gets no clock reconvergence credit across the pins, is
met with the ``-min`` of 0.

+------------------------------------------+-----------+----------+---------------------+
| Ports                                    | Direction | Clock    | Budget (functional) |
+==========================================+===========+==========+=====================+
| ``op_valid``, ``op_data``                | in        | clk      | 0.340 ns            |
+------------------------------------------+-----------+----------+---------------------+
| ``op_ready``                             | out       | clk      | 0.380 ns            |
+------------------------------------------+-----------+----------+---------------------+
| ``ld_valid``, ``ld_data``                | in        | clk      | 0.425 ns            |
+------------------------------------------+-----------+----------+---------------------+
| ``st_valid``, ``st_data``                | out       | clk      | 0.425 ns            |
+------------------------------------------+-----------+----------+---------------------+
| ``st_credit``                            | in        | clk      | 0.340 ns            |
+------------------------------------------+-----------+----------+---------------------+
| ``reg_req``, ``reg_we``, ``reg_addr``,   | in        | reg_clk  | 1.600 ns            |
| ``reg_wdata``                            |           |          |                     |
+------------------------------------------+-----------+----------+---------------------+
| ``reg_ack``, ``reg_rdata``               | out       | reg_clk  | 1.600 ns            |
+------------------------------------------+-----------+----------+---------------------+
| ``scan_in``, ``scan_out``                | in, out   | clk;     | 3.0 ns, shift mode  |
|                                          |           | reg_clk  | only                |
|                                          |           | for bit  |                     |
|                                          |           | 39       |                     |
+------------------------------------------+-----------+----------+---------------------+

``rst_n`` and ``reg_rst_n`` are synchronized inside the block and carry no
budget, and ``scan_en`` is not timed (Vector Unit Interface, section 2.2).
In the shift mode every functional port has 3.0 ns on each side. The
hand-off constraints of each mode (section 10) hold these budgets with each
clock's reference register resolved on the routed tree.

8. Physical
===========

The outline is a rectangle of 408.24 by 272.16 um, 1.5 times as wide, west
to east, as it is tall, fixed at RTL freeze and given by the LEF. The pins
lie on the edges given below, at the positions of the LEF, on M4 (west and
east edges) and M5 (north and south edges). Each 128-bit slice of
``ld_data`` and ``st_data`` sits beside the lane that uses it.

+---------+------------------------------------------------------------------------+
| Edge    | Pins                                                                   |
+=========+========================================================================+
| west    | ``op_valid``, ``op_data``, ``op_ready``, ``ld_valid``, ``ld_data``     |
+---------+------------------------------------------------------------------------+
| east    | ``st_valid``, ``st_data``, ``st_credit``                               |
+---------+------------------------------------------------------------------------+
| north   | ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,     |
|         | ``reg_wdata``, ``reg_ack``, ``reg_rdata``                              |
+---------+------------------------------------------------------------------------+
| south   | ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``             |
+---------+------------------------------------------------------------------------+

Layers and blockages:

- Signals use M1 to M7 inside the block. The LEF closes M1 to M7 over the
  whole outline but for a 2 um band along each edge, where the chip's router
  reaches the pins; the block's own wires and vias that join a pin within
  that band are drawn as pin shapes, not as obstructions.
- M8 and M9 carry the block's power mesh over the whole outline, and M9 is
  also the block's supply pin layer. The chip routes no signal across the
  block, and places no cell, fill or wire of its own within the outline.
- The four lanes are strips that run west to east across the die, stacked
  north to south with the sequencer between lanes 1 and 2 and channels of
  10.8 um between partitions; the floorplan is described in the Vector Unit
  Floorplan.

9. Power
========

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal, with no
power gating and no retention. Its supply pins are the M9 straps of its
mesh, 1.6 um wide on a 6.4 um pitch of a pair, running north to south.

- Bumps: the chip feeds each rail at 16 um bump pads on a 50 um grid over
  the outline, the ground grid offset by 25 um in both directions from the
  supply grid, 40 bumps a rail. The bump positions that the sign-off drop
  analysis uses are listed in the top's sign-off settings and described in
  the Vector Unit Floorplan, section 7.3.
- Current: at the workload of the testbench, with each register file macro
  at 2 mW, the block draws 409 mW at the typical corner, about 584 mA a
  rail, of which each lane draws 99.3 mW and the sequencer 6.7 mW. Leakage
  at the slow corner is several times that at the typical one.
- Drop budget: the static drop stays within 3% of the supply on each rail
  inside the block, shared as 2% in the top level and 1% in each partition,
  taking the supply as ideal at the bumps. The drop in the chip's bumps,
  package and board comes on top of it and is the chip's own budget.
- Measured: the lanes' own drop is 0.705% and the sequencer's 0.397%. The
  sign-off drop check of the top draws each partition's whole current at
  one node and reads 6.2 to 6.5% there; the project's own drop check, with
  each partition's current spread along its supply pins, reads 1.59% (VDD)
  and 1.31% (VSS) in the top, and 2.29% and 2.01% with a lane's own drop.
  The top's drop is therefore not signed off by the sign-off command; see
  section 12.

10. Hand-off views
==================

``make handoff`` collects the views of both revisions from the routed
databases into ``build/handoff/a0/LEVEL/`` and ``build/handoff/b0/LEVEL/``
for the three levels ``vector_unit``, ``vseq`` and ``vlane``, and writes
``build/handoff/manifest.tsv``, which lists each file with its size,
SHA-256, and the run and commit that made it. Nothing under ``build/`` is
committed. The views of each level are listed below.

+-----------+---------------------------------------+------------------------------------------+
| View      | Files                                 | Contents                                 |
+===========+=======================================+==========================================+
| GDS       | ``LEVEL.gds``                         | the routed level; the top's has both     |
|           |                                       | partitions and the standard cells merged |
+-----------+---------------------------------------+------------------------------------------+
| LEF       | ``LEVEL.lef``                         | abstract with the outline, the signal    |
|           |                                       | and supply pins, and obstructions        |
+-----------+---------------------------------------+------------------------------------------+
| Liberty   | ``LEVEL_slow.lib``,                   | timing models at SS (0.63 V, 100 C), TT  |
|           | ``LEVEL_typical.lib``,                | (0.7 V, 25 C) and FF (0.77 V, 0 C), each |
|           | ``LEVEL_fast.lib``                    | written in a session of its own          |
+-----------+---------------------------------------+------------------------------------------+
| Netlist   | ``LEVEL.v``                           | routed netlist; the top's instantiates   |
|           |                                       | ``vseq`` and ``vlane``                   |
+-----------+---------------------------------------+------------------------------------------+
| SPEF      | ``LEVEL_slow.spef``,                  | extracted parasitics; the kit has one    |
|           | ``LEVEL_typical.spef``,               | set of extraction rules, so the three    |
|           | ``LEVEL_fast.spef``                   | files are the same                       |
+-----------+---------------------------------------+------------------------------------------+
| SDC       | ``LEVEL_func.sdc``,                   | the level's constraints by mode, in ps   |
|           | ``LEVEL_shift.sdc``                   | and fF, with the port budgets            |
+-----------+---------------------------------------+------------------------------------------+

For flat timing the top netlist is linked with the partition netlists, and
each partition's SPEF is read once for each of its instances, with that
instance's path. The Liberty views are written from constraints without a
driving cell, so that hold at the chip level is not flattered by the
driver's delay, with ``scan_en`` left free so that they carry both modes'
arcs. They time only the block's port paths, and flat timing with the
netlists and SPEF remains the reference.

The kit ships no layout for ``fakeregfile_128x64``, so its 32 instances
are empty cells in the GDS. The kit also ships only a typical Liberty for
it, which sign-off derates by 10% at both corners, so every timing and
power figure that involves the macros is an estimate.

11. A0 and B0
=============

Both revisions ship. B0 is a hold and transition ECO on the routed A0
databases of every level; it differs from A0 as below.

+-------------------------------+------------------------------+------------------------------+
| Item                          | A0                           | B0                           |
+===============================+==============================+==============================+
| Hold uncertainty              | 5 ps                         | 10 ps                        |
+-------------------------------+------------------------------+------------------------------+
| Setup uncertainty             | 25 ps                        | 25 ps                        |
+-------------------------------+------------------------------+------------------------------+
| Data transition limit         | 100 ps                       | 80 ps                        |
+-------------------------------+------------------------------+------------------------------+
| Clock transition limit        | 60 ps                        | 60 ps                        |
+-------------------------------+------------------------------+------------------------------+
| Pins, outline, macros,        | as built                     | unchanged from A0            |
| partition outlines, clock     |                              |                              |
| tree                          |                              |                              |
+-------------------------------+------------------------------+------------------------------+
| Logic                         | RTL                          | proven equivalent to the RTL |
|                               |                              | and to A0                    |
+-------------------------------+------------------------------+------------------------------+
| Standard cells changed        | -                            | at most 4% of each level's   |
|                               |                              | (added, resized or moved)    |
+-------------------------------+------------------------------+------------------------------+

A chip built with B0 takes B0's views of every level together: B0's top
reads B0's partitions. The cells changed at each level, the slack and the
sign-off status of each revision are given in the README and the run
records.

12. Known limits and open items
===============================

The limits that the chip team must allow for are listed below.

- ``LANE_MULTS`` is fixed in the hardened block, and at 4 or 8 the MAC rate
  falls to a quarter or a half.
- The vector registers, the mask bits and ``SCRATCH`` are undefined after
  ``rst_n``, and software writes a register before it reads it or masks
  with it.
- A load beat that no accepted load expects sets ``STATUS.load_error``, and
  only ``rst_n`` makes later loads valid again.
- A load or store with the reserved element type moves the groups that its
  field names, as r16.
- The store sink keeps at most 63 credits outstanding, and it must never
  make credits or load beats wait for ``op_ready``.
- The load to store bound of 12 cycles holds only without bank conflicts,
  and a store group that the load does not write, named between groups
  that it does, leaves in the cycle after the store's previous group, which
  can be later (Vector Unit Interface, section 5.3).
- A chained consumer reads its producer's group within 8 cycles of the
  first cycle in which the result can be read, also through a mask, unless
  a bank conflict or an earlier group of its own walker holds it.
- Timing and power figures that involve the register file macros are
  estimates, and their layout is empty in the GDS.
- The SS and FF corners are signed off; the typical views are delivered
  for power and reference and are not signed off on their own.
- Open: the top's static drop is judged by the project's own drop check
  only, since the sign-off drop check draws each partition's current at
  one node. The chip's drop analysis should spread each lane's current
  along its M6 supply pins.
- Setup across the levels meets with +11.2 ps (A0) and +1.0 ps (B0), and
  hold with +8.6 ps and +3.6 ps, with the input budgets taken from the mean
  of every register. The worst setup path of each revision lies inside the
  lanes (the MAC's reduction into its merge register at B0), and the
  block's ports keep more. The chip should keep its clock uncertainty at
  the block's pins to the figures of section 3.

The sign-off status of each revision is given in the README and the run
records in ``runs/``.
