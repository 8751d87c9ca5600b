.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of the unit
.. ===========================================================================

=========================
Vector Unit Interface
=========================

1. Design
=========

The vector unit is one hard block with four ports. Decoded ops and load
data enter on the west edge, store data leaves on the east edge, and the
register port sits on the north edge. Every port but the register port runs
on ``clk``. The register port runs on ``reg_clk``, which is asynchronous to
``clk``. The encoding and the result of every op are given in the Vector
Unit Specification, section 3. This document gives what is seen at the pins:
the protocols and their timing, the registers, the behaviour around each
reset, and the outcome wherever two requests meet.

Inputs are sampled at the rising edge of their clock. A transfer takes place
in the cycle that ends with the edge at which its signals are sampled high.
Outputs change only after a rising edge of their clock.

2. Ports
========

2.1 Port list
-------------

The top ports are listed below.

+----------------+------+-----+---------+-------+----------------------------------------------+
| Port           | Bits | Dir | Clock   | Edge  | Function                                     |
+================+======+=====+=========+=======+==============================================+
| ``op_valid``   | 1    | in  | clk     | west  | op offered                                   |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``op_data``    | 96   | in  | clk     | west  | decoded op (Vector Unit Specification,       |
|                |      |     |         |       | section 3.1)                                 |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``op_ready``   | 1    | out | clk     | west  | op can be taken, from a flip-flop            |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``ld_valid``   | 1    | in  | clk     | west  | load beat present                            |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``ld_data``    | 512  | in  | clk     | west  | one group of a load, bit ``b`` of the group  |
|                |      |     |         |       | on bit ``b``                                 |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``st_valid``   | 1    | out | clk     | east  | store beat present                           |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``st_data``    | 512  | out | clk     | east  | one group of a store                         |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``st_credit``  | 1    | in  | clk     | east  | one store credit returned                    |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_req``    | 1    | in  | reg_clk | north | register access request                      |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_we``     | 1    | in  | reg_clk | north | 1 write, 0 read                              |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_addr``   | 10   | in  | reg_clk | north | register address                             |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_wdata``  | 32   | in  | reg_clk | north | write data                                   |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_ack``    | 1    | out | reg_clk | north | access done                                  |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_rdata``  | 32   | out | reg_clk | north | read data                                    |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_clk``    | 1    | in  |         | north | register port clock                          |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``reg_rst_n``  | 1    | in  |         | north | register port reset, low active              |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``clk``        | 1    | in  |         | south | core clock                                   |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``rst_n``      | 1    | in  |         | south | core reset, low active                       |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``scan_en``    | 1    | in  |         | south | scan shift enable                            |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``scan_in``    | 40   | in  |         | south | scan chain inputs (section 10)               |
+----------------+------+-----+---------+-------+----------------------------------------------+
| ``scan_out``   | 40   | out |         | south | scan chain outputs (section 10)              |
+----------------+------+-----+---------+-------+----------------------------------------------+

2.2 Port timing
---------------

Budgets count from the mean arrival of the port's clock at the unit's
registers. An input delay is the time after that edge that the chip's logic
takes to bring the input to the pin. An output delay is the time that the
chip's logic needs between the pin and the next edge. The minimum delay of
every port is zero, so the chip may change an input right after the edge.
The chip drives each input as a ``BUFx4_ASAP7_75t_R`` would and loads each
output with at most 10 fF. The budgets are listed below.

+--------------------------------+--------------+-------+-------------+--------------+
| Ports                          | Clock        | Mode  | Input delay | Output delay |
+================================+==============+=======+=============+==============+
| ``op_valid``, ``op_data``      | clk          | func  | 340 ps      |              |
+--------------------------------+--------------+-------+-------------+--------------+
| ``op_ready``                   | clk          | func  |             | 380 ps       |
+--------------------------------+--------------+-------+-------------+--------------+
| ``ld_valid``, ``ld_data``      | clk          | func  | 425 ps      |              |
+--------------------------------+--------------+-------+-------------+--------------+
| ``st_valid``, ``st_data``      | clk          | func  |             | 425 ps       |
+--------------------------------+--------------+-------+-------------+--------------+
| ``st_credit``                  | clk          | func  | 340 ps      |              |
+--------------------------------+--------------+-------+-------------+--------------+
| ``reg_req``, ``reg_we``,       | reg_clk      | func  | 1.6 ns      |              |
| ``reg_addr``, ``reg_wdata``    |              |       |             |              |
+--------------------------------+--------------+-------+-------------+--------------+
| ``reg_ack``, ``reg_rdata``     | reg_clk      | func  |             | 1.6 ns       |
+--------------------------------+--------------+-------+-------------+--------------+
| ``scan_in``, ``scan_out``      | clk, reg_clk | shift | 3.0 ns      | 3.0 ns       |
+--------------------------------+--------------+-------+-------------+--------------+

``scan_en`` is static in each mode and is not timed. It changes only while
both clocks are stopped.

3. Op port
==========

3.1 Acceptance
--------------

An op is accepted in a cycle in which ``op_valid`` and ``op_ready`` are
both high, and at most one op is accepted in a cycle. ``op_ready`` is driven
from flip-flops and never depends on ``op_valid`` in the same cycle. While
``op_ready`` is low the master may raise, hold, change or drop ``op_valid``
and ``op_data``, and no op is taken. Bits 95:40 of ``op_data`` are ignored.

``op_ready`` is low whenever one more op could leave the op queue without an
entry, or an accepted load without room in the load buffer (Vector Unit
Specification, section 4.2). It rises again as ops leave the queue and load
groups are written. The cycles in which it is low therefore depend on
progress inside the unit and are not fixed at the port. The master must
never make beats or credits wait for ``op_ready``, because a store that waits
for credit, or a load that waits for its beats, can hold ``op_ready`` low.

3.2 Ops that move data
----------------------

The beats that each op moves are given below. Every other op moves none.

+--------------------------------------+------------------------------------------+
| Op                                   | Beats                                    |
+======================================+==========================================+
| ``vld`` with a nonzero group field   | one load beat for each group named, in   |
|                                      | ascending order                          |
+--------------------------------------+------------------------------------------+
| ``vst`` with a nonzero group field   | one store beat for each group named, in  |
|                                      | ascending order                          |
+--------------------------------------+------------------------------------------+
| ``vld`` or ``vst`` with a zero group | none, and the op retires with no effect  |
| field                                |                                          |
+--------------------------------------+------------------------------------------+

A ``vld`` or ``vst`` with ``etype`` 3 moves the groups that its field names,
and a masked ``vld`` of that type takes its mask as r16.

4. Load port
============

4.1 Beats
---------

A beat is a cycle with ``ld_valid`` high, in which ``ld_data`` carries one
whole group. ``ld_data`` is ignored while ``ld_valid`` is low.

Beats belong to the accepted loads that move data, in order of acceptance,
and each load's beats carry its named groups in ascending order. The first
beat of a load may come in the cycle after its op is accepted, never earlier
and never in the cycle of acceptance. The master may leave any number of idle
cycles between beats, and it sends them whether ``op_ready`` is high or low.

The unit takes every beat that an accepted load expects, with no
backpressure, because it accepts a load only while all of that load's groups
fit in its load buffer.

4.2 Masked loads
----------------

A masked load writes only the active elements of each named group, under
the mask that its mask register holds at the load's place in program order.
A beat whose group has no active element is still consumed and counted in
``LD_GROUPS``.

4.3 Beat without a load
-----------------------

A beat that no accepted load expects sets ``STATUS.load_error``. Such a
beat comes before its op is accepted, in the cycle of acceptance, after the
last group of every accepted load, or for a ``vld`` that moves no data. The
data written by every later load is then undefined until the next ``rst_n``,
and clearing ``load_error`` does not restore it.

5. Store port
=============

5.1 Beats
---------

A store beat is a cycle with ``st_valid`` high, in which ``st_data`` carries
one whole group. Element masks do not apply to stores. Beats leave in the
order in which the stores were accepted, and each store's groups leave in
ascending order. ``st_valid`` may be high in consecutive cycles, and the
master takes every beat. ``st_data`` is undefined while ``st_valid`` is low.

5.2 Credits
-----------

Each cycle with ``st_credit`` high returns one credit, and each beat uses
one. The unit sends a beat only while it holds a credit. It holds none after
``rst_n`` and at most 63. A credit that would take the count above 63 is
lost, so the master keeps at most 63 credits outstanding (returned and not
yet used by a beat).

5.3 Load to store latency
-------------------------

A group that arrives on the west pins in cycle ``t`` and is copied by a
chained store leaves the east pins by cycle ``t+12``, or in the cycle after
the store's previous group if that is later. The bound holds for every group
of the store when the store op was accepted before cycle ``t``, no older
store has beats still to send, the load is the newest writer of the group,
the unit holds a credit, and no other op takes the bank read port that the
store needs.

6. Register port
================

6.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``, whose phases
are given below.

+-------+------------------------------------------+------------------------------------------+
| Phase | Master                                   | Unit                                     |
+=======+==========================================+==========================================+
| 1     | drives ``reg_addr``, ``reg_we`` and      | passes the request to ``clk`` and        |
|       | ``reg_wdata`` no later than it raises    | performs the access there, once and in   |
|       | ``reg_req``, and holds all four          | one cycle                                |
+-------+------------------------------------------+------------------------------------------+
| 2     | waits                                    | drives ``reg_rdata`` and raises          |
|       |                                          | ``reg_ack``                              |
+-------+------------------------------------------+------------------------------------------+
| 3     | takes ``reg_rdata`` and lowers           | holds ``reg_rdata``                      |
|       | ``reg_req``                              |                                          |
+-------+------------------------------------------+------------------------------------------+
| 4     | waits for ``reg_ack`` to fall before it  | lowers ``reg_ack``                       |
|       | raises ``reg_req`` again                 |                                          |
+-------+------------------------------------------+------------------------------------------+

``reg_rdata`` is valid while ``reg_ack`` is high, and it is zero after a
write. It is undefined while ``reg_ack`` is low. A write takes effect, and a
read samples its register, in the ``clk`` cycle in which the access is
performed. The latency from ``reg_req`` to ``reg_ack`` is a few cycles of
each clock but has no fixed bound, because the clocks are asynchronous and an
access waits while the core is in reset (section 8.3).

7. Registers
============

The registers are 32 bits wide and are listed below. The reset column gives
the value that a read returns once the unit has left reset (section 8.3), and
for ``CYCLES`` the value from which it counts. Addresses that are not listed
read as zero and ignore writes, and bits that are not listed read as zero.

+---------+----------------+-------+--------+----------+--------------------------------------------+
| Address | Name           | Bits  | Access | Reset    | Contents                                   |
+=========+================+=======+========+==========+============================================+
| 0x000   | ``ID``         | 31:16 | RO     | 0x5655   | identification                             |
+---------+----------------+-------+--------+----------+--------------------------------------------+
|         |                | 15:8  | RO     | 0x01     | version                                    |
+---------+----------------+-------+--------+----------+--------------------------------------------+
|         |                | 7:0   | RO     | see text | ``LANE_MULTS``, real multipliers per lane  |
|         |                |       |        |          | (0x04, 0x08 or 0x10)                       |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x001   | ``STATUS``     | 0     | RO     | 1        | ``idle``, nothing queued or in flight      |
+---------+----------------+-------+--------+----------+--------------------------------------------+
|         |                | 1     | W1C    | 0        | ``load_error``, a beat that no load        |
|         |                |       |        |          | expected (section 4.3)                     |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x002   | ``CONTROL``    | 0     | W      | 0        | ``clear_counters``, reads 0                |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x003   | ``SCRATCH``    | 31:0  | RW     | none     | no function, undefined until written       |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x004   | ``OPS``        | 31:0  | RO     | 0        | ops retired                                |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x005   | ``MAC_GROUPS`` | 31:0  | RO     | 0        | groups issued by the MAC walker            |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x006   | ``ALU_GROUPS`` | 31:0  | RO     | 0        | groups issued by the ALU walker            |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x007   | ``LD_GROUPS``  | 31:0  | RO     | 0        | groups written by loads                    |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x008   | ``ST_GROUPS``  | 31:0  | RO     | 0        | store beats sent                           |
+---------+----------------+-------+--------+----------+--------------------------------------------+
| 0x009   | ``CYCLES``     | 31:0  | RO     | 0        | ``clk`` cycles since cycle 2 after         |
|         |                |       |        |          | ``rst_n`` rose, or since a clear           |
+---------+----------------+-------+--------+----------+--------------------------------------------+

``ID[7:0]`` holds the ``LANE_MULTS`` value with which the block was built.
``STATUS.idle`` is 0 while any accepted op has not completed, so also while a
load waits for its beats or a store waits for credit.
``reg_rst_n`` resets none of the registers.

The counters count as follows, and all of them wrap at 2^32.

- ``OPS`` counts every accepted op once when it retires, including ``vnop``,
  reserved ops and memory ops that move no data.
- ``MAC_GROUPS`` and ``ALU_GROUPS`` count each active group of an op once,
  whatever ``LANE_MULTS`` and however many read steps the group takes.
  Every group counts as active for an op masked by a register that has not
  been written since ``rst_n``.
- ``LD_GROUPS`` counts each named group of a load that moves data, and
  ``ST_GROUPS`` each store beat.

Reads have no side effect. Writing 1 to ``CONTROL`` bit 0 clears ``OPS`` to
``CYCLES`` in the cycle in which the write is performed, and an event of
that cycle is not counted. Writing 1 to ``STATUS`` bit 1 clears
``load_error`` unless a new error arrives in the same cycle, which leaves it
set. Writes to read-only bits are ignored. A counter is read as it stands in
the cycle of the access, so exact counts can be compared only while the unit
is idle.

8. Clocks and resets
====================

8.1 Clocks
----------

The two clocks are given below. They are asynchronous to each other.

+-------------+--------------------+---------+----------------------------------------------+
| Clock       | Functional         | Shift   | Domain                                       |
+=============+====================+=========+==============================================+
| ``clk``     | 851 ps (1.175 GHz) | 10 ns   | everything but the register port front end   |
+-------------+--------------------+---------+----------------------------------------------+
| ``reg_clk`` | 4 ns (250 MHz)     | 10 ns   | register port front end                      |
+-------------+--------------------+---------+----------------------------------------------+

Either clock may run slower than its functional period, down to the shift
period of 10 ns, and may stop while neither reset is held.

8.2 Reset rules
---------------

Both resets are low active and asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain and acts on clock edges, so its
clock must run while it is held. Either reset may be asserted alone in any
cycle, or both together in any order. The minimum lengths are given below,
counted in rising edges of the reset's own clock.

+---------------+----------------------+----------------------------------------------------+
| Reset         | Minimum length       | Effect                                             |
+===============+======================+====================================================+
| ``rst_n``     | 16 ``clk`` cycles    | clears the op queue, walkers, scoreboard, credits, |
|               |                      | load buffers, pipelines, ``STATUS.load_error`` and |
|               |                      | the counters. The vector registers keep no defined |
|               |                      | value, and every mask summary reads active.        |
+---------------+----------------------+----------------------------------------------------+
| ``reg_rst_n`` | 8 ``reg_clk`` cycles | clears the register port front end and ends an     |
|               |                      | access in progress                                 |
+---------------+----------------------+----------------------------------------------------+

In the tables of sections 8.3 and 8.4, edge 0 is the first rising edge of the
reset's clock at which the synchronizer's first stage holds the new pin level.
Because the pin is asynchronous, that is the first or the second edge after
the pin changes. Cycle ``n`` begins at edge ``n``.

8.3 Core reset
--------------

The ports behave as follows after ``rst_n`` falls.

+---------+------------------------------------------------------------------------+
| Cycle   | Behaviour                                                              |
+=========+========================================================================+
| 0       | ``op_ready`` may still be high, and an op accepted in this cycle is    |
|         | lost.                                                                  |
+---------+------------------------------------------------------------------------+
| 0 on    | Load beats and credits are ignored.                                    |
+---------+------------------------------------------------------------------------+
| 1 on    | ``op_ready`` is low.                                                   |
+---------+------------------------------------------------------------------------+
| 0 to 2  | ``st_valid`` may still carry beats of stores accepted before the       |
|         | reset. The beats that leave are the first beats that those stores      |
|         | would have sent, in order and with correct data.                       |
+---------+------------------------------------------------------------------------+
| 3 on    | ``st_valid`` is low. A register access that has not been acknowledged  |
|         | waits until the core leaves reset.                                     |
+---------+------------------------------------------------------------------------+

Ops accepted before the reset that have not completed are lost, and some of
their writes may have taken place. Every vector register is undefined after
the reset in any case, and must be written before it is read or used as a
mask.

The ports behave as follows after ``rst_n`` rises.

+------------------+---------------------------------------------------------------+
| Cycle            | Behaviour                                                     |
+==================+===============================================================+
| 0 to 3           | ``op_ready`` is low.                                          |
+------------------+---------------------------------------------------------------+
| 4 on             | ``op_ready`` may rise. The first cycle with ``op_ready`` high |
|                  | is the first in which an op can be accepted.                  |
+------------------+---------------------------------------------------------------+
| from the first   | Credits and load beats count. The master sends none earlier,  |
| cycle with       | because one sent from cycle 2 on may be counted, and such a   |
| ``op_ready``     | beat sets ``load_error``.                                     |
| high             |                                                               |
+------------------+---------------------------------------------------------------+
| 2 on             | A register access that waited is performed, no earlier than   |
|                  | cycle 2.                                                      |
+------------------+---------------------------------------------------------------+
| 0 to 15          | ``STATUS.idle`` reads 0, also when no op has been accepted.   |
+------------------+---------------------------------------------------------------+

The credit count is zero after the reset, so the master returns a credit for
each free entry of its store buffer from the first cycle with ``op_ready``
high.

8.4 Register port reset
-----------------------

The register port behaves as follows around ``reg_rst_n``, in ``reg_clk`` cycles.

+----------------------+-----------------------------------------------------------+
| Event                | Behaviour                                                 |
+======================+===========================================================+
| falls, cycle 2 on    | ``reg_ack`` is low and the front end is idle. An access   |
|                      | in progress ends without ``reg_ack``. A write in progress |
|                      | may or may not have taken effect, and the core side       |
|                      | returns to idle within 4 ``clk`` cycles of the request    |
|                      | falling.                                                  |
+----------------------+-----------------------------------------------------------+
| while low            | The master lowers ``reg_req``. A request that is still    |
|                      | high when the reset ends is taken as a new access.        |
+----------------------+-----------------------------------------------------------+
| rises, cycle 0 on    | The master may raise ``reg_req`` in the first ``reg_clk`` |
|                      | cycle after ``reg_rst_n`` rises. The unit samples it from |
|                      | edge 2.                                                   |
+----------------------+-----------------------------------------------------------+

Under both resets together each side behaves as above, and an access waits
until both have ended.

9. Ordering and conflicts
=========================

Every result equals that of the accepted ops executed one at a time in the
order of acceptance. The outcome wherever two requests meet on one register,
group, bank, register of the register port or port is given below.

+------------------------------------+--------------------------------------------------+
| Requests that meet                 | Outcome                                          |
+====================================+==================================================+
| Load write and a MAC or ALU write  | Never granted together. The one of lower         |
| to the same bank in one cycle      | priority is delayed, in the order load write,    |
|                                    | store read, MAC, ALU. Only timing changes.       |
+------------------------------------+--------------------------------------------------+
| Store of a register that an older  | The store sends the new value.                   |
| op writes                          |                                                  |
+------------------------------------+--------------------------------------------------+
| Load write and a MAC or ALU write  | Each element holds the value of the youngest op  |
| to the same register group         | that writes it.                                  |
+------------------------------------+--------------------------------------------------+
| Store and a younger op that writes | The store sends the value from before the        |
| the stored register, a load        | younger write. The younger write waits for the   |
| included                           | store's read, also while the store waits for     |
|                                    | credit.                                          |
+------------------------------------+--------------------------------------------------+
| Load and an older op that reads or | The load may overtake only ops that touch        |
| writes the load's register or its  | neither. Results are as in program order.        |
| mask register                      |                                                  |
+------------------------------------+--------------------------------------------------+
| Mask register rewritten while an   | The older op uses the mask as it stood at its    |
| older op masked by it still waits  | place in program order, in every group.          |
+------------------------------------+--------------------------------------------------+
| Masked op, masked load included,   | It uses the new mask, also while the writer      |
| younger than the op that writes    | still waits for operands or load data.           |
| its mask                           |                                                  |
+------------------------------------+--------------------------------------------------+
| Op masked by the register that it  | Each group uses the old mask bits of that group. |
| writes                             |                                                  |
+------------------------------------+--------------------------------------------------+
| Op whose destination is also a     | Each group reads its sources before it is        |
| source                             | written.                                         |
+------------------------------------+--------------------------------------------------+
| Masked ``vrsum`` whose element 0   | Element 0 receives the sum.                      |
| is inactive in an active group     |                                                  |
+------------------------------------+--------------------------------------------------+
| Beat that no accepted load expects | ``STATUS.load_error`` is set, and later loads    |
|                                    | are undefined until ``rst_n`` (section 4.3).     |
+------------------------------------+--------------------------------------------------+
| Credit that would take the count   | Lost.                                            |
| above 63                           |                                                  |
+------------------------------------+--------------------------------------------------+
| Op, beat and credit in one cycle   | Independent of each other.                       |
+------------------------------------+--------------------------------------------------+
| ``op_valid`` high while            | No op is accepted, and the master may change or  |
| ``op_ready`` is low                | withdraw it.                                     |
+------------------------------------+--------------------------------------------------+
| ``vnop``, reserved opcode, compute | Retires with no effect on registers or ports,    |
| op of the reserved element type,   | and counts in ``OPS``.                           |
| or memory op with a zero field     |                                                  |
+------------------------------------+--------------------------------------------------+
| Two register accesses              | The handshake serializes them, and each is       |
|                                    | performed in order.                              |
+------------------------------------+--------------------------------------------------+
| Register write to a read-only bit  | Ignored.                                         |
| or an unlisted address             |                                                  |
+------------------------------------+--------------------------------------------------+
| ``clear_counters`` and a counted   | The clear wins and the event is not counted.     |
| event in one ``clk`` cycle         |                                                  |
+------------------------------------+--------------------------------------------------+
| ``load_error`` cleared in the      | The bit stays set.                               |
| cycle of a new error               |                                                  |
+------------------------------------+--------------------------------------------------+
| Register access during ``rst_n``   | It waits and completes after the core leaves     |
|                                    | reset (section 8.3). A read returns the state of |
|                                    | the cycle in which it is performed, and a write  |
|                                    | lands after the reset. An access that was        |
|                                    | performed but not acknowledged when the reset    |
|                                    | came is performed again, with the same effect.   |
+------------------------------------+--------------------------------------------------+
| Register access when ``reg_rst_n`` | Ended without ``reg_ack`` (section 8.4).         |
| falls                              |                                                  |
+------------------------------------+--------------------------------------------------+

10. Rate and scan
=================

10.1 Rate
---------

The op port takes at most one op a cycle, the load port one beat a cycle,
and the store port sends at most one beat a cycle. A chained ``vmac`` and
``vadd`` over ``k`` active groups issue in ``k`` cycles when their registers
follow the Vector Unit Specification, section 5.6. The rate is measured on
a workload of such chained pairs and their stores as the cycles from the
acceptance of the first op to the departure of the last stored group,
divided by the active MAC groups. That figure times ``LANE_MULTS/16`` must
not exceed 1.05.

10.2 Scan
---------

In functional operation ``scan_en`` is 0. With ``scan_en`` at 1 both
clocks run at the shift period of section 8.1 and every chain shifts one bit
a cycle. The chains are assigned as below. Each chain holds flip-flops of one
clock only.

+--------------------------------------+------------------------------------+----------+
| Bits of ``scan_in`` and ``scan_out`` | Chains                             | Clock    |
+======================================+====================================+==========+
| ``8*i+7`` to ``8*i``                 | lane ``i``, for ``i`` from 0 to 3  | clk      |
+--------------------------------------+------------------------------------+----------+
| 35 to 32                             | sequencer                          | clk      |
+--------------------------------------+------------------------------------+----------+
| 38 to 36                             | top                                | clk      |
+--------------------------------------+------------------------------------+----------+
| 39                                   | top, register port front end       | reg_clk  |
+--------------------------------------+------------------------------------+----------+

``scan_out`` is undefined in functional operation. After shifting, both
resets are applied at their minimum lengths before functional operation.
