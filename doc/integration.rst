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
clock gate is held open through its test enable. The scan ports are timed
only in the shift mode, with 3.0 ns of external delay on each side. The
chain lengths are those of the scan report of the routed database. After
shifting, both resets are applied at their minimum lengths before functional
operation, because the shifted state is not a legal one.

7. Hand-off views
=================

The Makefile target ``views`` builds the hand-off views from the signed-off
databases into ``build/views/a0/``, and the B0 stepping's into
``build/views/b0/``. Nothing under ``build/`` is committed. The views are
listed below.

+-----------+----------------------------------+------------------------------------------+
| View      | Files                            | Contents                                 |
+===========+==================================+==========================================+
| GDS       | ``vector_unit.gds``              | the routed top merged with both          |
|           |                                  | partitions and the standard cells        |
+-----------+----------------------------------+------------------------------------------+
| LEF       | ``vector_unit.lef``              | abstract with the outline, the signal    |
|           |                                  | and supply pins, and obstructions        |
+-----------+----------------------------------+------------------------------------------+
| Liberty   | ``vector_unit_ss.lib``,          | timing models at SS (0.63 V, 100 C) and  |
|           | ``vector_unit_ff.lib``           | FF (0.77 V, 0 C), each written alone     |
+-----------+----------------------------------+------------------------------------------+
| Netlist   | ``vector_unit.v``, ``vseq.v``,   | routed netlists of the three levels      |
|           | ``vlane.v``                      |                                          |
+-----------+----------------------------------+------------------------------------------+
| SPEF      | ``vector_unit.spef``,            | extracted parasitics of the three levels |
|           | ``vseq.spef``, ``vlane.spef``    |                                          |
+-----------+----------------------------------+------------------------------------------+
| SDC       | ``vector_unit_func.sdc``,        | the block's constraints by mode, with    |
|           | ``vector_unit_shift.sdc``        | the port budgets                         |
+-----------+----------------------------------+------------------------------------------+

For flat timing the top netlist is linked with the partition netlists, and
each partition's SPEF is read once for each of its instances, with that
instance's path. The Liberty views are written from constraints without a
driving cell on the clock ports, so that hold at the chip level is not
flattered by the driver's delay. They time only the block's port paths, and
flat timing with the netlists and SPEF remains the reference.

Note that the kit ships no layout for ``fakeregfile_128x64``, so its 32
instances are empty cells in the GDS. The kit also ships only a typical
Liberty for it, which sign-off derates by 10% at both corners, so every
timing and power figure that involves the macros is an estimate.

8. Physical
===========

The outline is a rectangle 1.5 times as wide, west to east, as it is tall.
Its size is fixed at RTL freeze and given by the LEF. The first estimate,
before synthesis, was 408 by 272 um. The pins lie on the edges given below,
at the positions of the LEF. Each 128-bit slice of ``ld_data`` and
``st_data`` sits beside the lane that uses it.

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

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh
over the whole outline. The chip routes no signal across the block.

9. Power
========

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal, with no
power gating and no retention. Its pins are the M9 straps of its mesh, and
the chip feeds them at bump positions on a 50 um grid over the outline.

The static drop stays within 3% of the supply on each rail inside the block,
shared as 2% in the top level and 1% in each partition, since the drops of
the levels add. That analysis takes the supply as ideal at the bump
positions, each register file macro at 2 mW and the logic at the activity of
the testbench's workload. The drop in the chip's bumps and package comes on
top of it and is the chip's own budget. The power and drop figures of each
run are recorded in ``runs/``.

10. Known limits
================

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
- The load to store bound of 12 cycles holds only without bank conflicts.
- Timing and power figures that involve the register file macros are
  estimates, and their layout is empty in the GDS.
- Only the SS and FF corners are signed off, and no typical view is
  delivered.
- The B0 stepping keeps the pins, outline, macros, partition outlines and
  clock tree of A0. It raises the hold uncertainty to 10 ps at both corners
  and lowers the data transition limit to 80 ps, and its netlist is proven
  equivalent to that of A0. Both revisions ship with their own views.
- The sign-off status of each revision is given in the README and the run
  records in ``runs/``.
