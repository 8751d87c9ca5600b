.. ===========================================================================
.. spec.rst : vector unit specification
.. ===========================================================================

==========================================
Vector Unit Specification
==========================================

1. Design
=========

The vector unit executes decoded vector operations for one core of a
baseband vector DSP. It holds 32 vector registers of 8,192 bits. Each
register is split into 16 element groups of 512 bits, and groups whose
mask bits are all off take no issue cycle. The unit is hardened in
ASAP7 at 1.175 GHz (851 ps) in three levels.

The levels below give the names of modules, sign-off configurations and
build folders.

=========  ===============  =====================  =============  =====================================================
Level      Module           Instances              Cell estimate  Contents
=========  ===============  =====================  =============  =====================================================
top        ``vector_unit``  1                      20,000         load distribution, store gather, command broadcast,
                                                                  cross-lane reduction, register port, reset
sequencer  ``vseq``         ``u_seq``              35,000         op queue, mask summaries, compaction, three walkers,
                                                                  scoreboard, bank and write-port check
lane       ``vlane``        ``u_lane0`` to         67,000 each    4 banks of 2 SRAMs, operand queues, complex MAC, ALU,
                            ``u_lane3``                           write merge, bypass, mask shadow, load buffer
=========  ===============  =====================  =============  =====================================================

Lane ``i`` holds bits ``128*i+127 : 128*i`` of every group. The four lanes
are one hardened block placed four times and run in lockstep on the same
group commands.

The parameter ``LANE_MULTS`` gives the real 17 x 17 multipliers of each
lane. It takes 4, 8 or 16. A MAC group takes ``16/LANE_MULTS`` cycles in
the MAC pipeline, and the MAC walker issues at most one group in that many
cycles.

2. Architectural state
======================

2.1 Registers and elements
--------------------------

The unit holds registers ``v0`` to ``v31``. Group ``g`` of a register is
bits ``512*g+511 : 512*g``. The element type of an op is one of three.

=====  ======  ===============  ==================================================
Code   Name    Element width    Layout
=====  ======  ===============  ==================================================
0      c16     32 bits          real part in bits 15:0, imaginary part in 31:16
1      r16     16 bits          two's complement
2      r32     32 bits          two's complement
3      --      --               reserved, the op is retired with no effect
=====  ======  ===============  ==================================================

A group holds 16 elements of 32 bits or 32 elements of 16 bits.

2.2 Masks
---------

An op may be masked by ``v0``, ``v1``, ``v2`` or ``v3``. The mask bit of
element ``e`` is the least significant bit of that element's slot in the
mask register, read with the op's own element width. Element ``e`` is
active when the op is unmasked or its mask bit is 1. An inactive element
of the destination keeps its value.

A group is active for an op when any of its elements is active. Compute
ops take an issue cycle only in active groups.

3. Operations
=============

3.1 Op format
-------------

An op is 96 bits wide. Fields not used by an op are ignored.

=========  ============  =====================================================
Bits       Field         Meaning
=========  ============  =====================================================
3:0        ``opcode``    see the next table
5:4        ``etype``     element type (section 2.1)
10:6       ``vd``        destination register
15:11      ``vs1``       first source; the stored register of a store
20:16      ``vs2``       second source
21         ``masked``    1: the op is masked
23:22      ``vm``        mask register, ``v0`` to ``v3``
39:24      ``groups``    group field of loads and stores, bit ``g`` = group ``g``
95:40      --            reserved, ignored
=========  ============  =====================================================

The opcodes are listed below. Arithmetic wraps in the element width. For
c16 the real and imaginary parts are computed separately.

======  ==========  ========  =========================================================
Code    Mnemonic    Walker    Result in each active element ``e`` of each active group
======  ==========  ========  =========================================================
0       ``vnop``    --        none; retired at dispatch
1       ``vmac``    MAC       ``vd[e] + q(vs1[e] * vs2[e])``
2       ``vmul``    MAC       ``q(vs1[e] * vs2[e])``
3       ``vadd``    ALU       ``vs1[e] + vs2[e]``
4       ``vsub``    ALU       ``vs1[e] - vs2[e]``
5       ``vand``    ALU       ``vs1[e] & vs2[e]``
6       ``vor``     ALU       ``vs1[e] | vs2[e]``
7       ``vxor``    ALU       ``vs1[e] ^ vs2[e]``
8       ``vslt``    ALU       1 if ``vs1[e] < vs2[e]`` (signed), else 0
9       ``vseq``    ALU       1 if ``vs1[e] == vs2[e]``, else 0
10      ``vrsum``   ALU       element 0 of each active group of ``vd`` receives the sum
                              of the active elements of that group of ``vs1``
11      ``vld``     load      the group's beat, in active elements
12      ``vst``     store     none; each group of ``vs1`` named in ``groups`` leaves
                              as one beat, whole
13-15   --          --        reserved, retired at dispatch with no effect
======  ==========  ========  =========================================================

The product ``q(a*b)`` is fractional. For r16 it is the 32-bit product
shifted right arithmetically by 15, truncated to 16 bits. For r32 it is the
64-bit product shifted right arithmetically by 31, truncated to 32 bits. For
c16 the real part is ``(ar*br - ai*bi) >>> 15`` and the imaginary part
``(ar*bi + ai*br) >>> 15``, each from the exact 33-bit sum, truncated to 16
bits. The compares of a c16 op compare the real parts and write 1 or 0 to
the whole 32-bit element. ``vrsum`` of c16 sums the real and imaginary
parts separately, and it leaves the other elements of the group unchanged.

3.2 Memory ops
--------------

A load or store names the groups that it moves in ``groups``, in ascending
order, and ignores the mask summaries. Element masks still apply inside
each group: a load writes only the active elements of each named group,
and a store sends whole groups. A memory op whose group field is zero
retires at once.

3.3 Ordering
------------

Every result equals that of executing the accepted ops one at a time in
the order of acceptance. Store beats leave in that order, and each load
takes the beats that follow those of the loads accepted before it. Ops may
overlap in any way that keeps this result, and the hazard rules of section
5.5 ensure it.

4. Ports
========

4.1 Top ports
-------------

Port budgets count from the mean clock arrival at the unit's registers.

=====  =======================================  =====  =======  =========  ==========================
Edge   Port                                     Dir    Clock    Delay      Notes
=====  =======================================  =====  =======  =========  ==========================
west   ``op_valid``, ``op_data[95:0]``          in     clk      340 ps     op handshake
west   ``op_ready``                             out    clk      380 ps     registered
west   ``ld_valid``, ``ld_data[511:0]``         in     clk      425 ps     load beats, no backpressure
east   ``st_valid``, ``st_data[511:0]``         out    clk      425 ps     store beats
east   ``st_credit``                            in     clk      340 ps     one store beat a pulse
north  ``reg_req``, ``reg_we``,                 in     reg_clk  1.6 ns     register port request
       ``reg_addr[9:0]``, ``reg_wdata[31:0]``
north  ``reg_ack``, ``reg_rdata[31:0]``         out    reg_clk  1.6 ns     register port answer
north  ``reg_clk``, ``reg_rst_n``               in     --       --         250 MHz, asynchronous
south  ``clk``, ``rst_n``                       in     --       --         1.175 GHz
south  ``scan_en``, ``scan_in[39:0]``           in     --       --         scan, 100 MHz
south  ``scan_out[39:0]``                       out    --       --         scan
=====  =======================================  =====  =======  =========  ==========================

4.2 Op port
-----------

An op is accepted in a cycle in which ``op_valid`` and ``op_ready`` are
both high. ``op_ready`` comes from a register and never depends on
``op_valid`` in the same cycle. It is low while fewer than three op queue
entries are free, or while the free load-buffer groups, less 16 for each op
that the queue has not yet seen, are fewer than 16. The sequencer
computes ``op_ready`` two cycles ahead of the pin, and the top's ready
register at the west edge drives it. The sequencer therefore counts four
ops that the queue has not yet seen, each as one entry and, until it is
seen, as a full load.

4.3 Load port
-------------

A load's beats follow the acceptance of its op, from the next cycle on, one
beat in each cycle in which ``ld_valid`` is high, in the order in which the
loads were accepted and each load's groups ascending. The unit accepts every
such beat, because each lane's load buffer holds 48 groups and a load op is
only accepted while its groups fit (section 4.2). A beat that no accepted
load expects sets ``STATUS.load_error``, and the data of later loads is
undefined until the next reset.

4.4 Store port
--------------

Each store beat carries one whole group on ``st_data``, with ``st_valid``
high for one cycle. A beat is sent only against a credit. Each cycle in
which ``st_credit`` is high returns one credit. The credit count is zero
after reset and saturates at 63. Each group of a store that is chained to
a load leaves the east pins at most 12 cycles after that group's load beat
arrived on the west pins, or in the cycle after the store's previous group if
that is later, under the conditions of the Vector Unit Interface, section 5.3
(among them a credit in hand and no bank conflict).

4.5 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``. The master
drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and then raises
``reg_req``, holding all four until ``reg_ack`` rises. The unit performs the
access on ``clk``, drives ``reg_rdata`` (zero on a write) and raises
``reg_ack``. The master then lowers ``reg_req``, and the unit lowers
``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is high. The registers
are listed in section 8.

5. Sequencer
============

5.1 Op queue and dispatch
-------------------------

The op queue holds 16 ops and accepts one op a cycle from the top's west
register. Dispatch takes one op a cycle and sends it to its walker: MAC ops
to the MAC walker, ALU ops to the ALU walker, stores to the store side and
loads to the load side. Each walker holds three ops, the current one and two
more. ``vnop``, reserved opcodes and reserved element types retire at
dispatch.

A load is cleared to leave when no older op still in the queue names its
``vd`` (as ``vd``, ``vs1``, ``vs2`` or mask) or writes its mask register,
and no op in the MAC or ALU walker writes its ``vd`` or its mask register.
The queue tries one load a cycle, from the oldest, and passes over a load
that is not cleared, so that later loads leave ahead of a load that waits.
Loads of one register stay in order. A store is cleared to leave when no
older op still in the queue writes its ``vs1``, and stores leave in order.
In each cycle dispatch takes the load that the queue has cleared, failing
that the oldest cleared store, and failing both the op at the head. A load at the
head leaves only when cleared.

An op that writes ``v0`` to ``v3`` is held at dispatch while another op
that writes the same register is in flight, and while an older op masked by
that register still has groups whose summary it has not read. A writer of a
mask register stays in flight until all 16 of that register's summaries are
valid again. An op masked by its own destination compacts its mask at
dispatch, before its own dispatch clears the summaries.

A load or store with element type 3 moves the beats that its group field
names and applies its element mask as r16. Compute ops with element type 3
retire at dispatch.

5.2 Mask summaries
------------------

The sequencer keeps two summary bits for each mask register and group: any
active 16-bit element, and any active 32-bit element. Each has a valid bit.
Dispatch of an op that writes a mask register clears the valid bits of all
16 groups of that register. The op sets the valid bit of a group that it
skips again, and the summary of a group that it writes becomes valid when
all four lanes' partial summaries for it have arrived. Reset sets every
summary to active and valid, since the registers are not cleared.

5.3 Compaction and walkers
--------------------------

At dispatch a compute op gets its list of remaining groups: every group,
less those whose summary is valid and inactive for its element width. A
memory op gets its group field. Each walker issues the lowest remaining
group of its current op. It waits on a group whose summary is not yet
valid, and drops a group whose summary becomes valid and inactive. An op
retires from its walker when its list is empty. An op with no active group
retires without an issue cycle.

5.4 Bank map and bank check
---------------------------

Register ``r``, group ``g`` lives in bank ``r[1:0]`` at address
``{r[4:2], g}`` of every lane. Each bank has one read port and one write
port in each cycle. An operand that the sequencer delivers from the bypass
claims no read port, unless the producer's result is partial (section
6.4). Operands of one op that share a bank take one read cycle each, as
separate read steps of the same group command. Grants in one cycle are
checked against each other in the priority load write, store read, MAC,
ALU. Every write reaches the macro at cycle C6 of the command that carries
it, and a MAC write at C6 + E, where E = 16/``LANE_MULTS`` - 1. A per-bank
reservation of the write port, indexed by write cycle, keeps two writes out
of one cycle when their pipelines differ in length.

5.5 Hazards
-----------

The scoreboard holds a pending bit for every register and group, set when a
write to it is granted and cleared when the write reaches the macro. Each
pending bit keeps the tag of the newest write, and only that write's
completion clears it. The sequencer knows from each grant when the result
will be in the bypass window, so a chained consumer is granted as soon as it
can meet the result there (section 6.4). A chained consumer reads a group
within 8 cycles of the first cycle in which its producer's result can be read
(load C2, ALU C4, MAC C6 + E), also through its mask, unless a bank conflict
or an earlier group of its own walker holds it.

- Read after write: a consumer group waits until the producer's result is in
  the bypass window at the consumer's C1, or in the macro.
- Write after write: a write to a group waits while another write to that
  group is in flight and the new write is partial. A write is granted only
  for a write cycle later than that of every older write to the group in
  flight, so writes to one group reach the macro in program order.
- Between walkers: an op does not issue a group that an older op in another
  walker has still to read or write, when one of them writes a register that
  the other reads or writes. An op's mask register counts as one of its
  sources. The load side and the store side count as separate walkers.

5.6 Throughput
--------------

Each walker issues one active group a cycle when no hazard or bank conflict
holds it. A chained ``vmac`` and ``vadd`` over a mask with ``k`` active
groups take ``k`` issue cycles when the MAC's ``vs1``, ``vs2`` and ``vd`` and
the add's other source lie in four different banks and the add's
destination is not in the MAC's destination bank, because the add takes the
MAC's result from the bypass. A chained store of a masked add's result reads
it from the bypass alone when the add accumulates into its other source
(``vd`` equal to that source), because the add's result is then whole.

6. Lane
=======

6.1 Pipeline
------------

Cycles are counted from C0, the cycle in which a group command sits in the
lane's command register. A command granted at edge G of the sequencer is in
the broadcast register from G+1 and in the lane's command register from
G+2.

=====  ====================================  =========================  ====================  ====================
Cycle  MAC                                   ALU                        Load                  Store
=====  ====================================  =========================  ====================  ====================
C0     macro read request                    macro read request         buffer slot select    macro read request
C1     read data, bank mux, operand          same                       beat, write merge     macro or bypass
       crossbar into the operand queue
C2     Booth partial products, first         execute                    result (bypassable)   east store register
       compression
C3     compression with vd                   write merge, result reg    delay                 lane pins
C4     carry-propagate sum, merge with vd    delay (bypassable)         delay
C5     result register                       delay                      delay
C6     macro write (bypassable)              macro write                macro write
C7     bypass hold                           bypass hold                bypass hold
=====  ====================================  =========================  ====================  ====================

With E above 0 the MAC's result register, write and hold come E cycles
later (section 5.4).

A macro read is requested in C0 and its data arrives in C1. A write is
requested in C6 and lands at the end of that cycle, so a read requested from
the writer's C7 on returns the new row.

6.2 Banks
---------

Each bank is two ``fakeregfile_128x64`` macros side by side, one for each
64-bit half of the lane's 128 bits. A read and a write of one address in
one cycle are never issued.

6.3 Write merge and mask shadow
-------------------------------

Each lane keeps a shadow of the mask bits of ``v0`` to ``v3`` (4 registers
by 16 groups by 8 bits, one bit per 16-bit slot). The write merge turns the
op's mask and element width into the macros' bit write mask. For a MAC or
ALU op that writes a mask register, the lane computes its two partial
summary bits for the group in C5 from the write that follows and the old
shadow row, returns them from a register in C6, with the write, and
updates the shadow at the end of C6 (a MAC's E cycles later, section 5.4).
A load does the same from its result in C2: its summaries return in C3
and the shadow is updated at the end of C3, three cycles ahead of its
macro write, so that a consumer masked by a
loaded group is not held behind the load's delay stages. No older op reads
that shadow row afterwards, because a load is granted a group only after
every older op masked by its destination has been granted it (section
5.5), and such an op looks up its mask in its C1.

6.4 Bypass
----------

Every result carries its element write mask. A result is whole when every
element is written and partial otherwise. MAC results are whole, since the
MAC merges the ``vd`` that it read. A masked ALU op whose ``vd`` equals
``vs1`` or ``vs2`` also merges the operand that it read into its inactive
elements (``cmd_alu_keep``), so its result is whole too. Unmasked ALU and
load results are whole. A result can be read from the bypass from the cycle
after its result register is loaded until the cycle after its macro write.
A consumer reads a whole result from the bypass alone. It reads a partial
result from the bypass for the written elements and from the macro for the
others, which the bank check counts, and only while its C1 is no later than
the producer's C6, because a macro read is requested in C0. Sources 5 and
11 (section 11.1) carry whole results only. A ``vrsum`` result is not
bypassed.

6.5 Load buffer and store register
----------------------------------

The load buffer holds 48 groups, written in order of arrival. Each load
command names the slot of its beat. A load is given, when it enters the op
queue, the slot that follows those of the loads accepted before it, and its
groups take consecutive slots. The sequencer frees slots in order of
arrival, so that a beat never lands on a slot still to be read. A store's operand is taken into the operand register in
C1 and into the store register at the lane's east edge in C2, which drives
the lane's 128 bits of ``st_data`` in C3, for one cycle.

7. Top
======

The west registers capture ``op_*`` and ``ld_*`` at the pins, and the
ready register drives ``op_ready``. Each lane's
load slice goes to its west edge, and a copy of ``ld_valid`` goes to the
sequencer. The east registers gather the four store slices and drive
``st_*``. The command broadcast is one register stage with one copy for
each lane pair. The reduction registers the four lanes' partial sums on
entry at the end of C3, adds them in both levels in C4, and returns the sum
to lane 0 in its C5, for the C6 write.
The register port front end runs on ``reg_clk``. It starts an access at
the second edge that samples ``reg_req`` high, and only while ``reg_req``
is still high there. ``reg_addr``, ``reg_we`` and ``reg_wdata`` are
captured at that edge and held until the next access starts, so a request
that ``reg_rst_n`` ends before it has started performs no access.

8. Registers
============

The registers of the register port are 32 bits wide. Addresses that are
not listed read as zero and ignore writes.

=======  ===============  ======  ============================================================
Address  Name             Access  Contents
=======  ===============  ======  ============================================================
0x000    ``ID``           RO      bits 31:16 0x5655, bits 15:8 version 0x01, bits 7:0 ``LANE_MULTS``
0x001    ``STATUS``       RO/W1C  bit 0 idle (RO), bit 1 ``load_error`` (sticky, write 1 to clear)
0x002    ``CONTROL``      RW      bit 0 ``clear_counters`` (self-clearing, reads 0)
0x003    ``SCRATCH``      RW      no function
0x004    ``OPS``          RO      ops retired
0x005    ``MAC_GROUPS``   RO      MAC groups issued
0x006    ``ALU_GROUPS``   RO      ALU groups issued
0x007    ``LD_GROUPS``    RO      load groups written
0x008    ``ST_GROUPS``    RO      store beats sent
0x009    ``CYCLES``       RO      clk cycles since reset or clear
=======  ===============  ======  ============================================================

The counters wrap at 2^32.

9. Clocks and resets
====================

9.1 Clocks
----------

=============  ========  =========  ==========  ========================================
Clock          Port      Func       Shift       Domain
=============  ========  =========  ==========  ========================================
``clk``        clk       851 ps     10 ns       everything but the register port front end
``reg_clk``    reg_clk   4 ns       10 ns       register port front end
=============  ========  =========  ==========  ========================================

The clocks are asynchronous to each other. The only crossings are the two
synchronizers of the register port handshake (request into ``clk``,
acknowledge into ``reg_clk``) and the reset synchronizers. Address, write
data and read data are held stable while the synchronized request or
acknowledge is up.

9.2 Resets
----------

``rst_n`` and ``reg_rst_n`` are asserted low and asynchronous at the pins.
Each passes a two-stage synchronizer in its own domain. Flip-flops use
synchronous resets. The top distributes the synchronized core reset to the
partitions through one register stage, with one distribution register for
each partition and one for the top's own logic, and each partition
registers it once more.

===============  =====================  =======================================================
Reset            Minimum length         Effect
===============  =====================  =======================================================
``rst_n``        16 ``clk`` cycles      clears the op queue, walkers, scoreboard, credits, load
                                        buffer, pipelines' valid bits and counters; registers and
                                        mask summaries keep no defined value (summaries read
                                        active and valid)
``reg_rst_n``    8 ``reg_clk`` cycles   clears the register port front end; ``reg_ack`` low
===============  =====================  =======================================================

``rst_n`` reaches the partitions 4 cycles after the pin. ``op_ready`` is low
from at most 2 cycles after ``rst_n`` falls until at least 5 cycles after it
rises. An op presented while ``op_ready`` is low is not accepted. An op
accepted in the 4 cycles before ``rst_n`` fell may be executed or lost. A
credit pulse counts from the first cycle in which ``op_ready`` is high after
reset, that cycle included, and earlier pulses are ignored. Credits and load
beats count from the first cycle with ``op_ready`` high after reset.

A register access during ``rst_n`` waits and completes after the core
leaves reset. A ``reg_rst_n`` during an access ends it, with ``reg_ack``
low, and the core side returns to idle within 4 ``clk`` cycles of the
request falling. A master may start an access in the first ``reg_clk``
cycle after ``reg_rst_n`` rises.

10. Test
========

Every flip-flop is a scan flop. The lanes have 8 chains each, the sequencer
4, and the top 4 of its own, one of them holding only the ``reg_clk``
flops: 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. In the
``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Clock gates
take ``scan_en`` on their test enable.

11. Partition interfaces
========================

11.1 Group commands
-------------------

The sequencer drives one command bundle for each walker side in every
cycle. The top's broadcast register passes the bundles to all four lanes
unchanged, one register stage later. Each operand of a command is given by
three fields.

==================  =====  ====================================================================
Field               Bits   Meaning
==================  =====  ====================================================================
``*_kind``          2      0 hold (keep the operand queue's value), 1 macro, 2 bypass,
                           3 bypass over macro (partial producer)
``*_reg``           5      register; the bank is ``reg[1:0]``, the address ``{reg[4:2], group}``
``*_byp``           4      bypass source, table below
==================  =====  ====================================================================

The bypass source names a producer's pipeline stage as seen in the
consumer's C1, with E as in section 5.4.

======  =====================================  ======  ===================================
Source  Stage                                  Source  Stage
======  =====================================  ======  ===================================
0       MAC result register (producer C6 + E)  6       load result (producer C2)
1       MAC hold (producer C7 + E)             7       load producer C3
2       ALU result register (producer C4)      8       load producer C4
3       ALU producer C5                        9       load producer C5
4       ALU producer C6                        10      load producer C6
5       ALU hold (producer C7)                 11      load hold (producer C7)
======  =====================================  ======  ===================================

The bundles are listed below. A group whose operands share a bank is sent
as several read steps in consecutive cycles with ``exec`` low, then one with
``exec`` high. Operands already read carry kind 0 in later steps. Writes and
results count from the ``exec`` step.

==================================  =======  ==================================================================================
Signal                              Bits     Meaning
==================================  =======  ==================================================================================
``cmd_mac_valid``                   1        MAC step present
``cmd_mac_exec``                    1        last step of the group
``cmd_mac_accum``                   1        1 ``vmac``, 0 ``vmul``
``cmd_mac_etype``                   2        element type
``cmd_mac_masked``                  1        masked op
``cmd_mac_vm``                      2        mask register
``cmd_mac_group``                   4        group
``cmd_mac_vd``                      5        destination
``cmd_mac_{a,b,c}_{kind,reg,byp}``  11 each  ``vs1``, ``vs2``, ``vd`` operands
``cmd_alu_valid``                   1        ALU step present
``cmd_alu_exec``                    1        last step of the group
``cmd_alu_func``                    4        opcode (3 to 10)
``cmd_alu_etype``                   2        element type
``cmd_alu_masked``                  1        masked op
``cmd_alu_vm``                      2        mask register
``cmd_alu_group``                   4        group
``cmd_alu_vd``                      5        destination
``cmd_alu_keep``                    2        inactive elements: 0 not written (partial), 1 from ``vs1``, 2 from ``vs2`` (whole)
``cmd_alu_{a,b}_{kind,reg,byp}``    11 each  ``vs1``, ``vs2`` operands
``cmd_ld_valid``                    1        load write
``cmd_ld_etype``                    2        element type, for the mask
``cmd_ld_masked``                   1        masked op
``cmd_ld_vm``                       2        mask register
``cmd_ld_group``                    4        group
``cmd_ld_vd``                       5        destination
``cmd_ld_slot``                     6        load buffer slot of the beat
``cmd_st_valid``                    1        store read
``cmd_st_group``                    4        group
``cmd_st_{kind,reg,byp}``           11       stored operand
==================================  =======  ==================================================================================

The sequencer guarantees at most one macro read of each bank in a cycle's
commands, at most one macro write of each bank in each cycle, no macro
read requested (C0) in a cycle in which its address is written, and that
every bypass source named holds the producer's result at the consumer's C1.
It also keeps the hazard rules of section 5.5 and lets one op at a time
write each of ``v0`` to ``v3`` (section 5.1). The lane's results depend on
both. Its mask shadow merges every write of one mask register that it sees
in a cycle into one row, and a load returns its summaries in C3, three
cycles ahead of the other writers (section 6.3).

11.2 Lane ports
---------------

The lane's ports are listed below. Every output comes from a flip-flop.

==============================  =====  ======  ==============================================
Port                            Bits   Dir     Meaning
==============================  =====  ======  ==============================================
``clk``, ``rst_n``              1      in      clock and registered synchronous reset
``scan_en``                     1      in      scan enable
``scan_in``, ``scan_out``       8      in/out  scan chains
``lane_id``                     2      in      lane number, tied at the top
``ld_valid``, ``ld_data``       1+128  in      load slice from the top's west register
``st_valid``, ``st_data``       1+128  out     store slice, from the east store register (C3)
``cmd_*``                       --     in      group commands (section 11.1)
``msum_valid``                  4      out     one per mask register ``v0`` to ``v3``
``msum_group``                  16     out     group, 4 bits per mask register
``msum_any16``, ``msum_any32``  4+4    out     partial summary bits, per mask register
``red_valid``                   1      out     partial sum present (loaded at the end of C2)
``red_wide``                    1      out     r32 sum; otherwise two 16-bit sums, the real
                                               and imaginary parts for c16, and for r16 the
                                               sum in bits 15:0 with bits 31:16 zero
``red_data``                    32     out     partial sum of the lane's active elements
``red_sum``                     32     in      total from the top, registered in C5 by lane 0
==============================  =====  ======  ==============================================

A lane writes every mask register group in C6 (the MAC in C6 + E), lanes 1
to 3 with an empty write mask for ``vrsum``, and returns its partial
summaries in the same cycle, or in C3 for a load (section 6.3).

11.3 Sequencer ports
--------------------

==============================  =====  ======  ==============================================
Port                            Bits   Dir     Meaning
==============================  =====  ======  ==============================================
``clk``, ``rst_n``              1      in      clock and registered synchronous reset
``scan_en``                     1      in      scan enable
``scan_in``, ``scan_out``       4      in/out  scan chains
``op_valid``, ``op_data``       1+96   in      op from the top's west register
``op_ready``                    1      out     to the top's ready register, a cycle ahead
``ld_valid``                    1      in      beat event from the top's west register
``st_credit``                   1      in      credit from the top's east register
``msum_valid``, ``msum_group``  4+16   in      from lane 0
``msum_any16``, ``msum_any32``  16+16  in      bit ``4*lane+m``, all four lanes
``cmd_*``                       --     out     group commands (section 11.1)
``stat_idle``                   1      out     nothing queued or in flight
``evt_ops``                     3      out     ops retired in the cycle
``evt_mac``, ``evt_alu``        1+1    out     group issued (exec step)
``evt_ld``, ``evt_st``          1+1    out     load group written, store beat sent
``evt_load_error``              1      out     beat with no load expecting it
==============================  =====  ======  ==============================================


12. RTL freeze
==============

The RTL was frozen at commit ``eee27c4``, after the first full pass of
every level through routing and sign-off. From then on an RTL change needs
a reason from a report, a review or a failing test, entered with the
change. The changes since the freeze are listed below with their reasons.

=====================================  ==============================================
Change                                 Reason
=====================================  ==============================================
A load's mask summaries and shadow     A consumer masked by a group that a load wrote
update come from its result in C2      read it 9 cycles after the load's result,
(lane, section 6.3)                    against the chaining bound of 8 (section 5.5),
                                       because the summaries waited for the C6 write.
                                       Failing test: ``chain``, figure
                                       ``chain_read_cycles``.
A store may leave the op queue ahead   A store chained to a load waited behind an op
of older ops when no older op in the   held at the head of the queue (a fourth op for
queue writes its ``vs1`` (section      a walker, or a mask writer held by section
5.1)                                   5.1), so its groups left up to 21 cycles after
                                       their beats at ``LANE_MULTS`` 16 (33 behind a
                                       held ``vslt``), against the load-to-store
                                       bound of 12. Failing test: ``chain``, figure
                                       ``load_to_store_cycles``.
The register port starts an access     A read ended by ``reg_rst_n`` in its first
only while ``reg_req`` is high, and    ``reg_clk`` cycle was started one edge later
captures its fields at the start       with the fields that the master drove after
edge (section 7)                       lowering ``reg_req``, so a write that was never
                                       requested was performed. Failing test:
                                       ``reset_reg``.
A load that waits for an older writer  A load that waited for an older writer of its
in a compute walker stays in the       register held the beats of every later load,
queue and later loads pass it, and     because the load buffer was read in order of
each load command names its beat's     arrival, and ops that retire at dispatch took
slot in the load buffer (sections      the cycle from an early load or store. A group
5.1 and 6.5). Dispatch takes a         copied by a chained store left up to 67 cycles
cleared load or store ahead of the     after its beat at ``LANE_MULTS`` 16 and 244 at
head.                                  4, against the bound of 12. Failing test:
                                       ``chain``, figure ``load_to_store_cycles``.
=====================================  ==============================================

The outline that the utilizations give at the freeze is listed below. The
changes above keep it. With the load path the sequencer's synthesized
cells, built with synthesis's longest search, fill 67.9% of its core at the
start of placement, against the 66% on which its outline was sized.

==============================  ========================
Item                            Value
==============================  ========================
die                             408.240 x 272.160 um
lane partition                  387.504 x 47.520 um
sequencer partition             120.528 x 30.240 um
channels, strips, margins       10.800, 10.368, 4.320 um
==============================  ========================
