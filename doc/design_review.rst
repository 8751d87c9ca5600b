.. ===========================================================================
.. design_review.rst : review findings of the vector unit and their cover
.. ===========================================================================

=============================
Vector Unit Design Review
=============================

1. Design
=========

The vector unit was reviewed three times, each time by readers with no part
in the text under review, who worked concrete cases through it and kept only
faults that a failing case shows. The first review read the architecture
plan, and the plan was fixed. The second read the fixed plan again, and its
fixes went into the Vector Unit Specification. The third read the
specification while the RTL was being written. Sections in the fix column are those
of the specification.

A finding is serious when its case gives wrong data, a hang or a missed
requirement, and minor when it costs margin, area or a rule that a part
outside the unit must follow. The cover column names a run of the top-level
testbench, selected by ``+test=NAME`` (section 5), or another check.

2. Review of the plan
=====================

The findings on the architecture plan are listed below.

+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| Id   | Severity | Failing case                                   | Fix, or reason for none                | Covered by                 |
+======+==========+================================================+========================================+============================+
| R1   | serious  | MAC ``v8 += v5*v6`` chained to                 | An operand taken from the bypass       | ``workload`` (rate),       |
|      |          | ``v13 = v8 + v7``. The MAC's read of its vd    | claims no bank read port and issues no | ``banks`` (conflicting     |
|      |          | and the add's read of v8 both need bank 0 in   | macro read. The register rule for full | allocation, rate           |
|      |          | every cycle, so the add waits for the whole    | rate is specification section 5.6.     | reported)                  |
|      |          | MAC and the pair runs at 2.0 cycles per group. |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R2   | serious  | A consumer granted 4 cycles after its MAC      | The earliest consumer grant is 5       | ``chain`` (MAC, add and    |
|      |          | producer loads its operand at the edge that    | cycles after a MAC producer, and a     | store at k = 16, every     |
|      |          | loads the producer's result register, and      | macro is read only after the bypass    | element checked)           |
|      |          | takes the old value.                           | window (sections 5.5 and 6.4).         |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R3   | serious  | A MAC stream into bank 0 books the write port  | Every writer writes the macro at C6 of | ``banks`` (MAC             |
|      |          | 9 cycles ahead and a load 4 cycles ahead, so   | its command, the MAC later only at a   | stream and two 16-group    |
|      |          | the load never wins a slot and the beats of    | LANE_MULTS below 16, and write ports   | loads into one bank,       |
|      |          | two full loads overflow the buffer.            | are checked at grant (section 5.4).    | ``load_error`` clear)      |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R4   | serious  | ``vst v1`` waits for credit while              | Write after read and write after write | ``hazards`` and            |
|      |          | ``v1 = v2 + v3`` runs on the ALU, and the      | are interlocked between walkers, and   | ``hazards`` (credit held   |
|      |          | store later sends the new v1. The same happens | an op's mask register counts as one of | at zero), ``hazards``      |
|      |          | with a younger ``vld v1``, and with a younger  | its sources (section 5.5).             | (mask rewritten under a    |
|      |          | op that writes the mask of an older masked op. |                                        | waiting op)                |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R5   | serious  | ``vld v20`` under an all-off mask, then        | A memory op names its groups in its    | ``memory`` (empty,         |
|      |          | ``vld v21``. The beats carry no tag, so the    | group field, its beats follow that     | sparse and full fields     |
|      |          | first load's beats land in v21.                | field in ascending order, and an empty | back to back)              |
|      |          |                                                | field retires at once (section 3.2).   |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R6   | serious  | ``v8 += v4 * v12`` puts all three operands in  | Operands of one op that share a bank   | ``banks`` (two and three   |
|      |          | bank 0, which has one read port, so two        | take one read step each, counted at    | operands in one bank,      |
|      |          | operands are wrong in every group.             | grant (section 5.4).                   | rate reported)             |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R7   | serious  | A masked ALU result in the bypass carries      | Results carry their element write      | ``chain`` (element masks   |
|      |          | computed values in its inactive elements, and  | mask. The MAC merges vd itself, and    | inside active groups,      |
|      |          | a chained MAC takes them in place of the old   | other consumers take unwritten         | consumers at every         |
|      |          | register contents.                             | elements from a macro read (section    | bypass distance)           |
|      |          |                                                | 6.4).                                  |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R8   | serious  | A compare writes v0 and a masked op waits for  | Each group's summary has its own valid | ``chain`` (chained reads   |
|      |          | all 16 summaries, so it reads group 0 about 20 | bit. A walker waits on a group that is | through a mask written by  |
|      |          | cycles after the compare's result, against the | not valid and drops one that is valid  | a load, an ALU op and a    |
|      |          | bound of 8.                                    | and inactive (section 5.3).            | MAC op), sequencer unit    |
|      |          |                                                |                                        | bench                      |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R9   | serious  | About 1,150 horizontal wires cross one macro   | Bank pairs stand west and east of a    | lane global route, with    |
|      |          | column of a lane, where about 990 tracks are   | central datapath with one write mux    | its congestion map and     |
|      |          | usable.                                        | for each bank. The worst cut then      | overflow in ``runs/``      |
|      |          |                                                | carries about 640 signals.             |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R10  | minor    | The internal reset lags the pins by about 4    | The specification gives both lags and  | ``reset_core``,            |
|      |          | cycles. Beats sent just after reset are lost,  | the port rules around each reset edge  | ``reset_reg``,             |
|      |          | and ops accepted just after reset asserts are  | (section 9.2).                         | ``reset_both``             |
|      |          | wiped.                                         |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R11  | minor    | A consumer one cycle late reads a macro        | An operand served from the bypass      | ``chain`` only; the macro  |
|      |          | address in the cycle in which it is written.   | issues no macro read.                  | model (locked) has no      |
|      |          |                                                |                                        | check of a read and a      |
|      |          |                                                |                                        | write of one address in    |
|      |          |                                                |                                        | one cycle                  |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R12  | minor    | LANE_MULTS = 6 gives 2.67 cycles per MAC group | LANE_MULTS takes 4, 8 or 16.           | synthesis at the chosen    |
|      |          | and leaves multipliers idle.                   |                                        | value, ``workload``        |
|      |          |                                                |                                        | figure scaled by           |
|      |          |                                                |                                        | LANE_MULTS                 |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R13  | minor    | The load to store budget left out the store's  | Corrected to 10 cycles, within the     | ``memory`` (distance       |
|      |          | C0 stage.                                      | bound of 12.                           | measured at the pins)      |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R14  | minor    | With two op slots a walker, pairs with k = 2   | Each walker holds three ops.           | ``workload`` (pairs with   |
|      |          | need three ALU ops at once and the rate falls  |                                        | k = 2 included)            |
|      |          | to 1.2 cycles per group.                       |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| R15  | minor    | The die width of 8 + 388 + 8 = 404 um is not   | Pin register strips of 10 um at the    | floorplan check script     |
|      |          | 1.5 times the height of 272 um.                | west and east edges give 408 um.       | (outline ratio)            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+

3. Second review of the plan
============================

The findings of the second reading are listed below, with their fixes as
the specification now takes them.

+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| Id   | Severity | Failing case                                   | Fix, or reason for none                | Covered by                 |
+======+==========+================================================+========================================+============================+
| S1   | serious  | Compare A writes v0 and waits in the ALU       | Dispatch of a mask writer clears the   | ``hazards`` (compare       |
|      |          | walker for load data. MAC B, masked by v0, is  | valid bits of all 16 groups. The       | waiting for load data,     |
|      |          | dispatched next and finds all summaries of v0  | writer sets a group's bit again when   | then a masked MAC)         |
|      |          | valid and inactive, because they were to be    | it skips the group, and the four       |                            |
|      |          | cleared only at A's grant. B retires without   | lanes' partials set it when it writes  |                            |
|      |          | issuing, and A then writes active elements.    | the group (section 5.2).               |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| S2   | serious  | A store of v8 waits for credit after full      | Each lane's load buffer holds 48       | ``memory`` and             |
|      |          | loads of v8 and v9 were accepted. The load of  | groups, ``op_ready`` keeps room for    | ``hazards`` (this case     |
|      |          | v8 cannot write, its 16 beats fill a 16-group  | every accepted load, and beats follow  | with credit held at        |
|      |          | buffer, and the first beat for v9 is dropped   | acceptance (sections 4.2, 4.3 and      | zero, ``load_error``       |
|      |          | although the core had no means to hold it.     | 6.5).                                  | clear)                     |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| S3   | serious  | MAC ``v1 += v4*v8`` reads bank 0 twice and     | A reservation of each bank's write     | ``banks`` (two-step        |
|      |          | writes bank 1 a cycle late. ALU                | port, indexed by the cycle of the      | MAC, then ALU into the     |
|      |          | ``v5 = v2 + v3``, granted a cycle after it,    | write, is checked and set at grant     | same bank)                 |
|      |          | writes bank 1 in the same cycle, and           | (section 5.4).                         |                            |
|      |          | arbitration among grants of one cycle does not |                                        |                            |
|      |          | see it. A MAC at LANE_MULTS 8 or 4 does the    |                                        |                            |
|      |          | same.                                          |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| S4   | serious  | ALU ops A and B write v5 under different       | A partial write to a group waits while | ``hazards`` (if and else   |
|      |          | masks, each with group 3 alone active, one     | another write to that group is in      | pair, then a consumer)     |
|      |          | cycle apart. A's completion clears the pending | flight (section 5.5).                  |                            |
|      |          | bit, and MAC C reads v5 group 3 a cycle before |                                        |                            |
|      |          | B's result can reach it.                       |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| S5   | serious  | The ALU walker is full, so compare A, which    | A load does not leave the queue ahead  | ``hazards`` (full ALU      |
|      |          | writes v0, stays in the queue. A load of v5    | of an older op that writes its mask    | walker, compare, masked    |
|      |          | masked by v0 passes it, and its beat is merged | register (section 5.1).                | load)                      |
|      |          | under the old v0.                              |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| S6   | serious  | ``vrsum`` into v2 writes through lane 0 alone, | Every lane writes the group for        | ``hazards`` (``vrsum``     |
|      |          | so only lane 0 returns summary partials for v2 | ``vrsum``, lanes 1 to 3 with an empty  | into v2, then an op        |
|      |          | group 0. The valid bit never sets, and the     | write mask, and each returns its       | masked by v2)              |
|      |          | next op masked by v2 hangs.                    | partials (section 11.2).               |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+

4. Review of the specification
==============================

The findings on the specification are listed below. Each fix is the
smallest change that removes the case. V2 is met by the top as built, and
the others are open in the specification until its next revision.

+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| Id   | Severity | Failing case                                   | Fix, or reason for none                | Covered by                 |
+======+==========+================================================+========================================+============================+
| V1   | serious  | Section 4.2 read as written subtracts 16       | The two ops before the current one are | ``workload`` (rate),       |
|      |          | groups for each op accepted in the two cycles  | counted once. Either they are          | ``memory`` (back-to-back   |
|      |          | before and then asks for 48 free groups. After | subtracted as full loads and the       | full loads)                |
|      |          | any op ``op_ready`` is low for two cycles,     | current op needs 16 free groups, as    |                            |
|      |          | even with no load in the unit. The three ops   | the sequencer does, or the margin of   |                            |
|      |          | of each chained pair and store then take 9     | 48 groups covers all three.            |                            |
|      |          | cycles, about 1.06 cycles per active group     |                                        |                            |
|      |          | with k spread evenly from 1 to 16, above the   |                                        |                            |
|      |          | limit of 1.05.                                 |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V2   | minor    | ``rst_n`` passes two synchronizer stages, the  | The top gates ``op_ready`` with the    | ``reset_core``             |
|      |          | distribution register and the sequencer's      | second synchronizer stage.             | (``op_ready`` low from     |
|      |          | entry register, so the flip-flop of            |                                        | cycle 1)                   |
|      |          | ``op_ready`` clears five cycles after the pin  |                                        |                            |
|      |          | falls, against at most 2 cycles in section     |                                        |                            |
|      |          | 9.2. Ops accepted in between are taken and     |                                        |                            |
|      |          | then lost.                                     |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V3   | serious  | ``vld v0`` of group 0, then ``vld v5`` of      | The mask shadow is not bypassed. A     | ``hazards`` (load or       |
|      |          | group 0 masked by v0, with beats in            | masked load group therefore waits      | compare into v0, then a    |
|      |          | consecutive cycles. A load result is in the    | until the write of its mask group has  | masked load)               |
|      |          | bypass from its C2, so the second load is      | reached the macro.                     |                            |
|      |          | granted a cycle after the first and merges in  |                                        |                            |
|      |          | its C1, four cycles before the first load      |                                        |                            |
|      |          | writes v0 and the lane's mask shadow. It uses  |                                        |                            |
|      |          | the old mask. A compare into v0 followed by    |                                        |                            |
|      |          | the masked load fails the same way.            |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V4   | serious  | ``vslt v1 = v8 < v9`` masked by v1 refines a   | An op does not wait on summaries that  | ``hazards`` (compare       |
|      |          | mask under itself. Its dispatch clears the     | its own dispatch cleared. It takes its | masked by its own          |
|      |          | valid bits of v1, and its walker then waits on | list from the summaries before it      | destination, then an op    |
|      |          | group 0, whose summary only its own write can  | clears them, and each group merges     | masked by the result)      |
|      |          | set. The ALU walker stops for good.            | under the old mask bits, which are     |                            |
|      |          |                                                | read before the group is written.      |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V5   | serious  | Compare A writes all of v1 and compare B       | An op that writes v0 to v3 stays in    | ``hazards`` (two compares  |
|      |          | writes v1 next. If A is no longer in flight    | flight, for the hold of section 5.1,   | into one mask with         |
|      |          | once its last write reaches the macro, B is    | until all of its summaries are valid   | different results, then    |
|      |          | dispatched and clears the valid bits while A's | again.                                 | a masked op)               |
|      |          | partials for groups 14 and 15 are still on     |                                        |                            |
|      |          | their way. They set the bits with A's values,  |                                        |                            |
|      |          | and a later op masked by v1 drops or issues    |                                        |                            |
|      |          | those groups by A's mask.                      |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V6   | serious  | At LANE_MULTS = 4 a MAC writes three cycles    | A write is granted only for a cycle    | ``banks`` at the           |
|      |          | after other writers. ``vmul v9 = v1*v2``       | after that of every older write in     | built LANE_MULTS,          |
|      |          | issues group 0 at T and writes at T+11. The    | flight to the same group, which the    | sequencer unit bench at    |
|      |          | younger ``vadd v9 = v3 + v4`` may issue group  | write reservation already holds.       | LANE_MULTS 4               |
|      |          | 0 at T+1, since the MAC has issued it, and     |                                        |                            |
|      |          | writes at T+9, so the product lands last. A    |                                        |                            |
|      |          | younger load that takes the write slot of a    |                                        |                            |
|      |          | two-step MAC group does the same at any        |                                        |                            |
|      |          | LANE_MULTS.                                    |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V7   | serious  | ``vld v5`` of group 3 is granted at T and a    | Each pending bit keeps the tag of the  | ``hazards`` (two loads     |
|      |          | second ``vld v5`` of group 3 at T+3. Both are  | newest write to its group. Only that   | of one group, then a       |
|      |          | whole, so section 5.5 lets the second go while | write's completion clears it, and      | consumer)                  |
|      |          | the first is in flight. The first write clears | consumers take that write's bypass     |                            |
|      |          | the pending bit at T+8, a consumer of v5 group | stage.                                 |                            |
|      |          | 3 granted then reads the macro in its C1 at    |                                        |                            |
|      |          | T+11, the cycle of the second write, and adds  |                                        |                            |
|      |          | the first load's data.                         |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V8   | serious  | ``vst v8`` waits for credit and a younger      | The load side and the store side count | ``hazards`` and            |
|      |          | ``vld v8`` waits in the load side. Both sides  | as separate walkers in section 5.5.    | ``hazards`` (store held    |
|      |          | belong to one walker, so the rule between      |                                        | at zero credit, then a     |
|      |          | walkers in section 5.5 does not order them,    |                                        | load of its register)      |
|      |          | and the load may overwrite v8 before the store |                                        |                            |
|      |          | reads it.                                      |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V9   | minor    | The workload figure carries about 17 fixed     | None in the design. The workload runs  | ``workload``               |
|      |          | cycles, from the first acceptance to the first | at least 2,048 active MAC groups, so   |                            |
|      |          | MAC grant and from the last MAC grant to the   | that the fixed cycles stay under 1%.   |                            |
|      |          | last store beat. Dispatch of one op a cycle    |                                        |                            |
|      |          | also makes a triple with k below 3 take 3      |                                        |                            |
|      |          | cycles. On 1,024 active groups with k spread   |                                        |                            |
|      |          | evenly from 1 to 16 these alone give about     |                                        |                            |
|      |          | 1.04 cycles per group, against the limit of    |                                        |                            |
|      |          | 1.05.                                          |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V10  | minor    | The 48-group load buffer holds 6,144 bits in   | None in the architecture. The          | synthesis record,          |
|      |          | each lane, 4,096 more than a 16-group buffer.  | floorplan is recomputed from the first | floorplan check script     |
|      |          | That is about 6,000 cells and 1,800 um² more a | synthesis, and the choice of           |                            |
|      |          | lane (``SDFHx1`` at 0.36 um² and a wider read  | LANE_MULTS counts the buffer.          |                            |
|      |          | mux), which neither the estimate of 67,000     |                                        |                            |
|      |          | cells nor the first-cut lane row of 388 by 46  |                                        |                            |
|      |          | um at 62% includes. The row needs about 7 um   |                                        |                            |
|      |          | more height.                                   |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V11  | minor    | Section 4.4 bounds only the first beat of a    | The bound applies to each group.       | ``memory`` (every group    |
|      |          | store chained to a load. A store side that     |                                        | of a 16-group load and     |
|      |          | waits for the whole load before it sends meets |                                        | store measured)            |
|      |          | that and misses the bound of 12 cycles on      |                                        |                            |
|      |          | every later group.                             |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| V12  | minor    | The core's address generator moves the beats   | A load or store of the reserved type   | ``memory`` (reserved       |
|      |          | that the group field names. For a ``vld`` with | moves its groups and masks as r16      | type load and store)       |
|      |          | the reserved element type the unit retires the | (specification section 5.1).           |                            |
|      |          | op at dispatch and expects no beats, so they   |                                        |                            |
|      |          | set ``load_error`` and every later load is     |                                        |                            |
|      |          | undefined until reset.                         |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+

5. Review of the lane floorplan change
======================================

The lane's bank columns were changed after the trial placements, and the
change was reviewed by an engineer who had no part in it, working from the
requirements, the plan and the placed lane of run L18. The findings and
their fixes are listed below.

+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| Id   | Severity | Failing case                                   | Fix, or reason for none                | Covered by                 |
+======+==========+================================================+========================================+============================+
| L1   | serious  | Bank pairs face each other with their pins     | Every macro faces the datapath: the    | lane placement runs L18,   |
|      |          | towards the gap, but the bank holds no         | west four MY, the east four R0, each   | L20 and L22 (overflow and  |
|      |          | registers in the RTL, so every bus of both     | with an 8.9 um pin-side gap. A bank's  | cut counts)                |
|      |          | west banks crosses the inner macro of bank 1.  | buses cross only the macros farther    |                            |
|      |          | A trial global route of the placed lane        | out (floorplan section 3.1).           |                            |
|      |          | overflows by 24,828 tracks, most of it over    |                                        |                            |
|      |          | that macro on M6 (run L15).                    |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L2   | serious  | Holding every output's register at its pin     | Only the registers of ``st_data`` and  | lane placement run L22     |
|      |          | pulls the load buffer flops that end scan      | ``st_valid`` are held, by name; scan   |                            |
|      |          | chains 180 um from their logic and clock       | outputs are never held.                |                            |
|      |          | gates, and parks registers that drive both     |                                        |                            |
|      |          | ``st_data`` and ``scan_out`` halfway between   |                                        |                            |
|      |          | the two pins.                                  |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L3   | serious  | The summary register held at its pin moves the | Summary and reduction registers are    | lane placement run L22     |
|      |          | shadow's OR tree delay to its input side,      | left to the placer, since the output   |                            |
|      |          | which then fails setup by 11.7 ps.             | side has 230 ps for the wire.          |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L4   | serious  | With the bank positions kept, the east end     | The outermost east macro stands flush  | lane placement run L22     |
|      |          | widens from 8.7 to 15.2 um and MAC product     | with the 8.64 um end region; the rest  |                            |
|      |          | registers spill into it, behind two slew       | goes to the datapath.                  |                            |
|      |          | buffers (worst path -16.8 ps).                 |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L5   | serious  | The placer's own halos around the fixed macros | No placer halo (rows are already cut   | lane placement run L22     |
|      |          | close the pin-side gaps to cells, so the bank  | 1.08 um around each macro); the rows   |                            |
|      |          | columns stay at 26% while the datapath is at   | beside the macros at 50% instead of    |                            |
|      |          | 81%, and the lower density target cannot be    | 30%.                                   |                            |
|      |          | met.                                           |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L6   | serious  | M6 straps at 10.8 um leave one M5 strap of a   | M6 straps back at 5.4 um.              | sign-off ``ir`` of the     |
|      |          | rail over some macros, with an estimated 5.6   |                                        | lane                       |
|      |          | to 6.6 mV of drop at 2 mW, against 7 mV for    |                                        |                            |
|      |          | the partition, for about 36 more M6 tracks     |                                        |                            |
|      |          | over a macro.                                  |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L7   | serious  | The generated outline still held the old bank  | The outline is generated again from    | CI floorplan stage         |
|      |          | positions, so a clean checkout would stop at   | the new netlists and committed with    |                            |
|      |          | the floorplan.                                 | the change.                            |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| L8   | minor    | The floorplan document describes facing pairs, | Floorplan document section 3           | review of the document     |
|      |          | a 15.4 um gap and M6 at 5.4 um; the macro has  | rewritten.                             |                            |
|      |          | 146 inputs, not 131.                           |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+

6. Testbench runs
=================

The runs of the top-level testbench and the findings that each covers are
given below.

+----------------+----------------------------------------------------------+----------------------+
| Run            | Contents                                                 | Findings             |
+================+==========================================================+======================+
| ``workload``   | sustained chained vmac, vadd and vst over mixed masks,   | R1, R12, R14, V1, V9 |
|                | every k from 1 to 16, rate and lane_mults figures        |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``chain``      | back-to-back chains at k = 16, whole and partial         | R2, R7, R8, R11, R13 |
|                | producers with consumers at distances 0 to 8, load to    |                      |
|                | store, also behind an op held at the head of the queue,  |                      |
|                | and compare to masked consumer at the pins               |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``banks``      | operands sharing banks, conflicting allocations with     | R1, R3, R6, S3       |
|                | their rates, writers of different lengths into one bank  |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``hazards``    | stores held without credit under younger writers and     | R4, S1, S4, S5, S6,  |
|                | loads, mask rewritten under a waiting op, queued mask    | V3 to V8             |
|                | writers, partial writes behind in-flight writes          |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``memory``     | empty, sparse and full group fields, masked load widths, | R5, S2, V11, V12     |
|                | back-to-back loads, credit limit, reserved encodings, a  |                      |
|                | beat with no load                                        |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``random``     | random ops against the model, two seeds                  | all                  |
+----------------+----------------------------------------------------------+----------------------+
| ``registers``  | every register, W1C, counters and clear                  | register map         |
+----------------+----------------------------------------------------------+----------------------+
| ``reset_core`` | rst_n alone in mid-traffic at its minimum length, then   | R10, V2              |
|                | an access in the first cycle allowed                     |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``reset_reg``  | reg_rst_n alone in each cycle of a register transfer,    | R10                  |
|                | and in cycles 0 to 2 of a read of ID while the pins      |                      |
|                | carry a write of SCRATCH or a counter clear              |                      |
+----------------+----------------------------------------------------------+----------------------+
| ``reset_both`` | both resets together at random offsets                   | R10                  |
+----------------+----------------------------------------------------------+----------------------+

The testbench drives the unit at its built value of LANE_MULTS, since it
may not override a parameter. Cases that need another value (S3 and V6 at
LANE_MULTS 4) are also run in the sequencer's unit bench.

7. Findings of the sign-off runs
================================

The whole sign-off runs of the routed levels, the project's checks in
clean checkouts and the reading of their reports gave the findings below.
They come from reports, not from a review by other readers.

+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| Id   | Severity | Failing case                                   | Fix, or reason for none                | Covered by                 |
+======+==========+================================================+========================================+============================+
| F1   | serious  | One lane clock gate drives flops spread over   | Gates whose flops span over 50 um are  | sign-off ``electrical`` of |
|      |          | up to 307 um; the tree bridged up to 89 um     | copied once for each 50 um band before | the lane; ``make           |
|      |          | between two cells of a gated subtree, and the  | the tree (floorplan document, section  | check-levels``             |
|      |          | routed wire gave 101.8 ps of clock transition  | 8). Worst routed clock transition      |                            |
|      |          | at the slow corner against 60 (run L24).       | 56.9 ps (run L27).                     |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F2   | serious  | Rows in a lane pin gap and some macros get one | A second M5 strap of that rail is      | sign-off ``ir`` of the     |
|      |          | M5 strap of a rail; the lane dropped 1.24% on  | added in each such gap and macro after | lane                       |
|      |          | VSS and 1.005% on VDD against 1% (run L24).    | placement (floorplan document, section |                            |
|      |          |                                                | 7.1).                                  |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F3   | serious  | The floorplan check took plain lane macros to  | The check takes the stage: on the grid | CI floorplan stage;        |
|      |          | stand 0.016 um off the site grid at placement, | when placed, 0.016 um east of it when  | ``make check-floorplan-    |
|      |          | where they move only before detailed routing,  | routed.                                | case``                     |
|      |          | and failed every clean checkout.               |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F4   | serious  | In a clean checkout, flat timing took the      | These checks run in a make of their    | CI                         |
|      |          | placed netlists with the routed parasitics     | own at the routed stage, after the     |                            |
|      |          | (setup -12.5 ns), because make chose the stage | layout.                                |                            |
|      |          | before the routed netlists existed.            |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F5   | minor    | In a clean checkout the top was placed from    | The top is placed from the routed      | CI; a second ``make``      |
|      |          | the partitions' placed views, which the routed | views only; placed views go to a       | redoes nothing             |
|      |          | ones then overwrote, so that the next make     | folder of their own.                   |                            |
|      |          | placed the top again and gave another layout.  |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F6   | serious  | The partitions' abstracts drew each edge       | The views step moves the partition's   | the top's sign-off ``drc`` |
|      |          | pin's own wires as obstructions of no net and  | own shapes on M3 to M6 that join an    | and ``routing``; a cut     |
|      |          | wrote no cut layer: the top's router dropped   | edge pin within 2 um of the edge, cuts | spacing probe of the       |
|      |          | V4 and V5 cuts 24 nm beside the partitions'    | included, into the pin (run T16: no V4 | merged GDS                 |
|      |          | own (run T15), and the routing checker read    | or V5 pair under 33 nm, no checker     |                            |
|      |          | end-of-line faults at the pins.                | marker against a partition).           |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F7   | serious  | The top's sign-off drop check draws a lane's   | The M8 and M9 mesh pitch is halved to  | ``make check-ir``,         |
|      |          | 97.7 mW at one node in its middle and reads    | 6.4 um (floorplan document, section    | ``make check-ir-case``     |
|      |          | 5.44% there against 2%; every other node reads | 7.2). The project's drop check solves  |                            |
|      |          | at most 0.814% (run T16). Fed at the bumps     | the top fed at the bumps with each     |                            |
|      |          | with the lanes' current along their pins, the  | partition's current along its M6 pins: |                            |
|      |          | top read 3.175% at the die's edge.             | 1.596% on the top, 2.291% with the     |                            |
|      |          |                                                | lane's own drop (run T18). The         |                            |
|      |          |                                                | one-node sink stays a tool item.       |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| F8   | serious  | An edge pin's own wire ran on past the open    | The views step cuts each edge pin's    | the top's sign-off         |
|      |          | band into the obstruction that closes the      | shapes back to the band and joins to   | ``routing``                |
|      |          | partition, and the top's via there read as a   | the pin every obstruction rectangle in |                            |
|      |          | short against it (run T17, lane pin            | the band that overlaps it (run T18).   |                            |
|      |          | ``ld_data[121]``).                             |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+

8. Review of the top clock plan
===============================

The top's clock plan (floorplan document, section 8) changes the design,
so it was reviewed in the same way as the plan, by an engineer with no part
in it who read only the specification's requirements, the plan and the
constraints, and worked concrete paths through it. The findings below were
then checked against run T20, and the plan was restated where a finding
held.

+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| Id   | Severity | Failing case                                   | Fix, or reason for none                | Covered by                 |
+======+==========+================================================+========================================+============================+
| C1   | serious  | With the west registers about 58 ps (slow)     | The repair buffers the enable's fan-   | sign-off ``slack`` (setup, |
|      |          | early, the west inputs' setup loses the        | out, with 25 ps of setup in hand for   | func, SS); the top's       |
|      |          | offset: their worst, the load enable           | flat timing: +31.1 ps on extracted     | timing by interface before |
|      |          | ``ld_valid`` into the load slices' clock       | wires (T20). The plan states the cost  | repair                     |
|      |          | gates, had +9.1 ps at the mean and reads -48.4 | and the result; the data bits keep     |                            |
|      |          | ps at the tree stage of run T20 before repair. | over 200 ps.                           |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C2   | serious  | The aims contradicted the mean that they count | The plan derives the aims with their   | sign-off ``clocks`` (port  |
|      |          | from: with the west registers at -60 ps and    | weighted sum at zero: the east         | window) and ``slack``; the |
|      |          | the east at -10 ps, the other 782 flops would  | registers lie where the sum leaves     | group offsets of the top's |
|      |          | have to sit at +54 ps. T20's east registers    | them, inside the window. Their         | final report               |
|      |          | came out at +15.7 ps, and their outputs'       | outputs' setup reads +125.0 ps on      |                            |
|      |          | setup, -3.9 ps at the mean, would lose that    | extracted wires (T20).                 |                            |
|      |          | much.                                          |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C3   | serious  | The plan said nothing of hold in the shift     | The flow's repairs leave ``scan_en``   | sign-off ``slack`` (hold,  |
|      |          | mode, where the scan ports and chain hops      | free and keep the scan ports' hold     | shift, every corner, A0    |
|      |          | between early and late groups are timed        | checks, so the shift paths are         | and B0); ``make flat-      |
|      |          | (estimated -80 ps on a hop from a west         | repaired with the functional ones; T20 | timing``                   |
|      |          | register into a control register).             | reads +7.9 ps (fast) in both modes.    |                            |
|      |          |                                                | The plan now says so.                  |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C4   | minor    | The plan's 13 ps kept on the paths into the    | The table gives the measured slack of  | the top's timing by        |
|      |          | lanes left out the lanes' own offset, and its  | every check before repair in T18 and   | interface before repair    |
|      |          | pair accounting ignored that one lane offset   | T20 (west into lanes +12.4 ps, fast),  | (``4_cts_classes.txt``)    |
|      |          | moves slack between the west and the east      | and the plan accounts the pairs        |                            |
|      |          | pair.                                          | together. No partition was more than   |                            |
|      |          |                                                | 10 ps late after the tree, so none was |                            |
|      |          |                                                | fed from higher.                       |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C5   | minor    | The pairs' need was counted as 10 and 20 ps,   | Restated: a check meets A0 at 0 ps and | the plan's table           |
|      |          | although the slacks already include A0's 5 ps  | B0 at 5 ps.                            |                            |
|      |          | of uncertainty.                                |                                        |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C6   | minor    | The claim that a later split gains at most 4   | The measured credit on lane paths is 7 | path reports of the top's  |
|      |          | ps did not follow from a split near the root.  | to 12 ps (fast), so the trees split 10 | timing by interface        |
|      |          |                                                | to 20 ps above the lanes' clock pins;  |                            |
|      |          |                                                | the plan says so and gives 2 ps.       |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C7   | minor    | The hold target of the repair was not tied to  | A0 repairs hold to 8 ps above A0's     | the B0 ECO's count of hold |
|      |          | B0.                                            | uncertainty: B0's 10 ps, and 3 ps for  | cells; sign-off ``slack``  |
|      |          |                                                | sign-off's and flat timing's lower     | of B0                      |
|      |          |                                                | readings.                              |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C8   | minor    | The table left out classes that the offsets    | Added with measured slack: +68.2,      | the top's timing by        |
|      |          | move: ``op_ready``, ``st_credit``, west        | +48.2 and +25.6 ps (fast, T20 before   | interface before repair    |
|      |          | registers into the sequencer.                  | repair).                               |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+
| C9   | minor    | The plan's groups held 1,912 flops against     | The 5 other sinks are the partitions'  | the group offsets of the   |
|      |          | 1,917 clock sinks, and the reset and register- | clock pins. The control group names    | top's final report         |
|      |          | port flops had no named group.                 | ``u_csr``, ``u_reg_front`` and         |                            |
|      |          |                                                | ``u_reset``.                           |                            |
+------+----------+------------------------------------------------+----------------------------------------+----------------------------+

9. Surviving mutants
====================

The sign-off mutant check mutates one level at a time and runs the
top-level testbench on the mutated design, so the lane and the sequencer
are tested through the top. Each draw holds 30 mutants of any kind and 20
of control logic, numbered within the level's own draw. The figures below
come from ``signoff run signoff/LEVEL.toml --only bench,mutants`` on commit
741261a, with the chain run's phase of section 9.4 and the register file
model as locked. The draws are those of release run R4, where lane mutant
3 also survived.

+------------+------------------+--------------+-----------------+------------------+
| Level      | Module           | Caught, all  | Caught, control | Survivors        |
+============+==================+==============+=================+==================+
| top        | ``vector_unit``  | 29 of 30     | 18 of 20        | 8, 104, 110      |
+------------+------------------+--------------+-----------------+------------------+
| lane       | ``vlane``        | 29 of 30     | 17 of 20        | 1, 90, 96, 99    |
+------------+------------------+--------------+-----------------+------------------+
| sequencer  | ``vseq``         | 29 of 30     | 17 of 20        | 24, 90, 94, 102  |
+------------+------------------+--------------+-----------------+------------------+

The draws of the netlists with the early store are given below: those of
sign-off rounds R5 and R6, and the runs of ``--only bench,mutants`` on
the commits whose chain run times the early store from every place in the
queue (c017e64 and c5adb75). Every survivor in them is one of the changes
of the tables of this section, under another number: the MAC walker's
``cmd_c_reg`` and ``cmd_b_kind`` and the store side's ``cmd_byp`` loaded
in every cycle (as sequencer 24, 94 and 90), a bank's macros reading in
every cycle (as top 8 and lane 1), the lane's mask shadow, reduction width
and load buffer (as lane 90, 96 and 99). Sequencer mutants 12 and 22 of
R6 (an early load held by the wrong summary bit, and a store waiting for
an op that does not write its register) are caught by the chain run since
c017e64.

+------------+------------------------+--------------+-----------------+------------------+
| Level      | Run, commit            | Caught, all  | Caught, control | Survivors        |
+============+========================+==============+=================+==================+
| top        | R6, 4321549            | 29 of 30     | 19 of 20        | 8, 105           |
+------------+------------------------+--------------+-----------------+------------------+
| top        | c017e64                | 29 of 30     | 19 of 20        | 8, 105           |
+------------+------------------------+--------------+-----------------+------------------+
| lane       | R5, 897fda4            | 29 of 30     | 17 of 20        | 1, 90, 96, 99    |
+------------+------------------------+--------------+-----------------+------------------+
| lane       | c5adb75                | 29 of 30     | 17 of 20        | 1, 90, 96, 99    |
+------------+------------------------+--------------+-----------------+------------------+
| sequencer  | R5, 897fda4            | 25 of 30     | 18 of 20        | 0, 12, 15, 23,   |
|            |                        |              |                 | 26, 90, 94       |
+------------+------------------------+--------------+-----------------+------------------+
| sequencer  | R6, 4321549            | 27 of 30     | 18 of 20        | 12, 22, 25, 90,  |
|            |                        |              |                 | 94               |
+------------+------------------------+--------------+-----------------+------------------+
| sequencer  | c017e64                | 29 of 30     | 18 of 20        | 25, 90, 94       |
+------------+------------------------+--------------+-----------------+------------------+
| top        | cd7a969                | 29 of 30     | 19 of 20        | 8, 105           |
+------------+------------------------+--------------+-----------------+------------------+
| lane       | cd7a969                | 29 of 30     | 19 of 20        | 1, 90            |
+------------+------------------------+--------------+-----------------+------------------+
| sequencer  | cd7a969                | 28 of 30     | 18 of 20        | 15, 27, 90, 94   |
+------------+------------------------+--------------+-----------------+------------------+
| lane       | R7, cf6b9f4            | 29 of 30     | 17 of 20        | 1, 90, 96, 99    |
+------------+------------------------+--------------+-----------------+------------------+
| sequencer  | R7, cf6b9f4            | 28 of 30     | 18 of 20        | 15, 27, 90, 94   |
+------------+------------------------+--------------+-----------------+------------------+
| top        | R8, d5048ce            | 29 of 30     | 19 of 20        | 8, 105           |
+------------+------------------------+--------------+-----------------+------------------+
| lane       | R9, aa1b0cc            | 29 of 30     | 17 of 20        | 1, 90, 96, 99    |
+------------+------------------------+--------------+-----------------+------------------+
| sequencer  | R9, aa1b0cc            | 28 of 30     | 18 of 20        | 15, 27, 90, 94   |
+------------+------------------------+--------------+-----------------+------------------+
| top        | R9, aa1b0cc            | 29 of 30     | 19 of 20        | 8, 105           |
+------------+------------------------+--------------+-----------------+------------------+

Commit cd7a969 reads the load buffer by slot. The lane's ``--only
bench,mutants`` run on it left mutants 1 and 90; the whole sign-off run of
round R7 leaves 96 and 99 as well, as the runs before it did. The top's
whole runs of rounds R8 and R9 (A0 and B0) leave 8 and 105, as its
``--only`` run on cd7a969 did; the lane's and the sequencer's runs of R9
leave the survivors of R7. Sequencer
mutant 27 of its
draw is the change of mutant 24 (the MAC walker's ``cmd_c_reg`` loaded in
every cycle). Sequencer mutant 15 inverts bit 31 of the early load's
selected fields, which is bit 1 of its element type. The load side passes
that bit only to ``cmd_ld_etype[1]``, which the lane does not read (the
load merge tells 16-bit from 32-bit elements by bit 0, as the sign-off
settings of the lane record), and dispatch reads a load's element type
nowhere else, so the mutant changes nothing at the unit's pins; this rests
on a reading of the RTL and not on a proof.

Sequencer mutant 0 (the scoreboard's empty term stuck at 1) survived in R5
and was found equivalent in R6; it feeds only the idle status, which also
waits 11 cycles without a grant, longer than any scoreboard entry lives.
Mutants 15 and 23 of R5 were on the early store's logic before commit
4321549 changed it, and are of the kinds that the chain run now catches.

Top mutants 8 and 110 and lane mutant 1 are bank mutants. In mutant 8,
both macros of lane 2, bank 3 read in every cycle, and in lane mutant 1
those of bank 0. In mutant 110, both macros of lane 3, bank 3 write in
every cycle, with an empty mask when no writer selects the bank. Each
issues a read and a write of address 0 in one cycle whenever the other
port uses that address, which the specification excludes (Vector Unit
Specification, section 6.2, finding R11). The register file model is one
of the locked testbench files and has no check of such a pair, so the
testbench cannot see them. They are shown unobservable at the ports in
section 9.2.

Every survivor was worked through the legal uses of the ports (Vector
Unit Interface). Lane mutant 3 changes store data (section 9.4), and the
chain run now catches it. Sequencer mutant 102 changes only when store
beats leave, and section 9.9 gives the stimulus that shows it, which no
run of the testbench times yet. The other nine, the three bank mutants
among them, are shown to change nothing at the ports in functional
operation, by formal proofs on the smallest unit that carries the argument
and by a reading of the RTL that joins those units. Lane mutant 99 is not
decided. The design and the mutant draws are unchanged. Every survivor is
listed below, with lane mutant 3 of R4.

+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| Level      | Mutant | Draw    | Change                                         | Verdict        | Shown by           |
+============+========+=========+================================================+================+====================+
| top        | 104    | control | The MAC walker loads the vd operand field of   | unobservable   | MAC command,       |
|            |        |         | its command (``cmd_c_reg`` of                  |                | broadcast, lane    |
|            |        |         | ``vseq_compute_walker``) in every cycle out of |                | read (9.3)         |
|            |        |         | reset, and not only when it requests.          |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| sequencer  | 24     | all     | The same change as top mutant 104.             | unobservable   | as top mutant 104  |
|            |        |         |                                                |                | (9.3)              |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| sequencer  | 94     | control | The MAC walker loads the vs2 kind of its       | unobservable   | command fields,    |
|            |        |         | command (``cmd_b_kind``) in every cycle out of |                | broadcast fields,  |
|            |        |         | reset.                                         |                | operand select,    |
|            |        |         |                                                |                | lane read (9.8)    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| sequencer  | 90     | control | The store side (``u_store``) loads the bypass  | unobservable   | command fields,    |
|            |        |         | source of its command (``cmd_byp`` of          |                | broadcast fields,  |
|            |        |         | ``vseq_memory_walker``) in every cycle out of  |                | operand select,    |
|            |        |         | reset.                                         |                | lane read (9.8)    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| sequencer  | 102    | control | Dispatch never lets a load leave the queue     | observable,    | stimulus (9.9)     |
|            |        |         | ahead of the head (``full[SIDE_LOAD]`` stuck   | timing only    |                    |
|            |        |         | at 1 in ``take_early`` of ``vseq_dispatch``).  |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| lane       | 3      | all     | The store operand counts slot 7 of bypass      | caught by the  | stimulus (9.4)     |
|            |        |         | source 7 (load C3) as written in every merge   | chain run      |                    |
|            |        |         | (bit 63 of ``bypass_slots`` stuck at 1 in      | since 716f71b  |                    |
|            |        |         | ``producer_slots`` of operand 5,               |                |                    |
|            |        |         | ``vlane_operand``).                            |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| lane       | 90     | control | The mask shadow writes the row of v0 named by  | unobservable   | mask shadow (9.5)  |
|            |        |         | its last summary in every cycle, and not only  |                |                    |
|            |        |         | with a summary (``msum_valid[0]`` stuck at 1   |                |                    |
|            |        |         | as the condition of the update in              |                |                    |
|            |        |         | ``vlane_shadow``).                             |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| lane       | 96     | control | The reduction width (``red_wide`` of           | unobservable   | reduction width,   |
|            |        |         | ``vlane_alu``) is loaded in every cycle, and   |                | reduction entry    |
|            |        |         | not only with a reduction.                     |                | (9.6)              |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| lane       | 99     | control | The load buffer accepts a beat when it is full | not decided    | reading only (9.7) |
|            |        |         | (the fill count test stuck at 1 in ``accept``  |                |                    |
|            |        |         | of ``vlane_load_buffer``), and the beat        |                |                    |
|            |        |         | overwrites the oldest unread one.              |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| top        | 8      | all     | In lane 2, bank 3, the read enable that both   | unobservable   | macro model, lane  |
|            |        |         | macros share is stuck at 1. Both read in every |                | read (9.2)         |
|            |        |         | cycle, at address 0 when no operand selects    |                |                    |
|            |        |         | the bank. Lane mutant 1 is the same change in  |                |                    |
|            |        |         | bank 0.                                        |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+
| top        | 110    | control | In lane 3, bank 3, the write enable that both  | unobservable   | macro model, bank  |
|            |        |         | macros share is stuck at 1. Both write in      |                | write (9.2)        |
|            |        |         | every cycle, at address 0 with data 0 and an   |                |                    |
|            |        |         | empty mask when no writer selects the bank.    |                |                    |
+------------+--------+---------+------------------------------------------------+----------------+--------------------+

9.1 Proofs
----------

``make formal`` runs the proofs below with SymbiYosys and passes only on a
full proof. Every proof is unbounded, by PDR or, for the macro model, by
k-induction. An undecided induction, a time-out (600 s a proof) or a tool
error fails the target. ``make formal-case`` runs each proof on a copy of
its unit in ``tests/cases/`` with an observable fault, named
``formal_*`` after the proof, and passes only when the proof fails there
with a counterexample.

A unit that is cut at the pins of a submodule leaves that submodule's
outputs free in every cycle. Every behaviour of the real submodule is among
those checked, so a property proved with the cut also holds without it.
The reduction entry proof checks a register behind a clock gate, so it
models both clock edges and the gate's latch, with the project's model of
the kit's gate cell. The proofs and their run times, with one thread each,
are given below. The eleven failing cases take about 30 s together, and
both targets just under two minutes.

+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| Proof            | Unit and cuts              | Property                                       | Engine       | Time       | Failing case         |
+==================+============================+================================================+==============+============+======================+
| macro model      | the model                  | A word changes only under a write to it with a | k-induction, | under 1 s  | a write ignores its  |
|                  | ``fakeregfile_128x64``,    | mask bit set. Read data change only with a     | depth 2      |            | mask                 |
|                  | with one word at a fixed   | read, and then hold the word read.             |              |            |                      |
|                  | but arbitrary address      |                                                |              |            |                      |
|                  | standing for all 128       |                                                |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| bank write       | ``vlane_bank`` with the    | In a cycle without write enable both macros    | PDR          | under 1 s  | the mask gathers the |
|                  | lane's parameters, all     | see an empty write mask.                       |              |            | slots of writers to  |
|                  | four banks, macros cut     |                                                |              |            | any bank             |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| lane read        | ``vlane``, with the        | (a) A valid MAC command in C0 carries the vd   | PDR          | 38 to 52 s | the operand register |
|                  | macros, MAC, ALU, load     | field given at the edge before. (b) Each       |              |            | loads without a      |
|                  | buffer, load path, mask    | bank's read enable and read address are formed |              |            | valid command        |
|                  | shadow and gated registers | from the operands that request the bank, and   |              |            |                      |
|                  | cut                        | from nothing else. (c) An operand register     |              |            |                      |
|                  |                            | loads only for an operand that was valid in    |              |            |                      |
|                  |                            | C0. Each slot then takes the bypass source     |              |            |                      |
|                  |                            | named in C0, or the read data of the bank      |              |            |                      |
|                  |                            | named in C0, and the latter only if that macro |              |            |                      |
|                  |                            | was read in C0.                                |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| MAC command      | ``vseq``, with the op      | Whenever ``cmd_mac_valid`` is high,            | PDR          | 3 s        | the bank check       |
|                  | queue, dispatch,           | ``cmd_mac_c_reg`` equals the vd field as it    |              |            | grants the MAC       |
|                  | summaries, scoreboard,     | would stand if it were loaded in every cycle   |              |            | without a request    |
|                  | memory walkers, interlock, | out of reset.                                  |              |            |                      |
|                  | load tracking and credits  |                                                |              |            |                      |
|                  | cut                        |                                                |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| broadcast        | ``vu_broadcast``           | A valid MAC command on the lane side follows a | PDR          | under 1 s  | the vd field is      |
|                  |                            | valid sequencer command at the edge before,    |              |            | taken only between   |
|                  |                            | and carries its vd field.                      |              |            | commands             |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| command fields   | ``vseq``, with the op      | Whenever ``cmd_mac_valid`` is high,            | PDR          | 6 s        | the bank check       |
|                  | queue, dispatch,           | ``cmd_mac_b_kind`` equals the vs2 kind as it   |              |            | grants the MAC and   |
|                  | summaries, scoreboard,     | would stand if it were loaded in every cycle   |              |            | the store side       |
|                  | interlock, load tracking   | out of reset. Whenever ``cmd_st_valid`` is     |              |            | without their        |
|                  | and credits cut            | high, ``cmd_st_byp`` equals the bypass source  |              |            | requests             |
|                  |                            | loaded in the same way.                        |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| broadcast fields | ``vu_broadcast``           | A valid MAC or store command on the lane side  | PDR          | under 1 s  | both fields are      |
|                  |                            | follows a valid sequencer command of its       |              |            | taken only between   |
|                  |                            | walker at the edge before, and carries its vs2 |              |            | commands             |
|                  |                            | kind or bypass source.                         |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| operand select   | ``vlane_operand``, gated   | The operand register loads only after a C0     | PDR          | 3 s        | a merge from source  |
|                  | register cut               | with the operand valid and of a kind other     |              |            | 7 takes slot 7 from  |
|                  |                            | than hold. It then takes exactly what that C0  |              |            | the bypass whether   |
|                  |                            | names: the bypass source for a bypass kind,    |              |            | written or not (lane |
|                  |                            | the bank for a macro kind, and for a merge the |              |            | mutant 3)            |
|                  |                            | source's written slots from the bypass and the |              |            |                      |
|                  |                            | others from the bank.                          |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| mask shadow      | ``vlane_shadow``           | Between summaries of a mask register, the      | PDR          | 3 s        | the shadow is        |
|                  |                            | shadow row named by its last summary holds     |              |            | written a cycle      |
|                  |                            | that summary's row. This holds from the first  |              |            | after its summary    |
|                  |                            | summary written to the shadow, and again from  |              |            |                      |
|                  |                            | the next one after a reset has dropped a       |              |            |                      |
|                  |                            | summary on its way.                            |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| reduction width  | ``vlane_alu``, gated       | Whenever ``red_valid`` is high, ``red_wide``   | PDR          | under 1 s  | the reduction valid  |
|                  | registers cut              | equals the width of the op in C2 at the edge   |              |            | follows every op     |
|                  |                            | before, which a width loaded in every cycle    |              |            |                      |
|                  |                            | would hold.                                    |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+
| reduction entry  | ``vu_reduce`` with its     | Once a partial has been taken, the width entry | PDR          | under 1 s  | the width entry is   |
|                  | clock gates, both clock    | register holds the ``red_wide`` of the last    |              |            | clocked in every     |
|                  | edges modelled,            | rising edge at which ``red_valid`` was high.   |              |            | cycle                |
|                  | ``scan_en`` held at 0      |                                                |              |            |                      |
+------------------+----------------------------+------------------------------------------------+--------------+------------+----------------------+

9.2 Bank mutants (top mutants 8 and 110, lane mutant 1)
--------------------------------------------------------

Mutant 8, and lane mutant 1 in bank 0, add macro reads, and change no read
address and no write. By the macro model proof, a read changes only the
macro's read data, which then hold the word read, and only a write changes
a word. The memories of the original and the mutant therefore stay equal,
and so do their read data in every cycle that follows a read of the
original. The lane read proof (c) shows that an operand register takes a
bank's read data only in the cycle after the original has read that macro.
The read data have no other consumer, so every operand register and
everything after it is the same in both designs.

Mutant 110 adds macro writes in cycles in which no writer selects the bank.
The bank write proof shows that the write mask is empty in those cycles,
and by the macro model proof a write with an empty mask changes no word.
The extra writes therefore leave the memory as it was, and they do not
touch the read data.

9.3 MAC vd field (top mutant 104, sequencer mutant 24)
------------------------------------------------------

The mutant's field differs from the original's only after a cycle in which
the walker does not request. The MAC command proof shows that the two agree
in every cycle in which ``cmd_mac_valid`` is high, because the bank check
grants the MAC only on its request. The field has no other consumer in the
sequencer and goes only to the two command broadcasts of the top, where the
broadcast proof shows that a valid lane command carries the field of a
valid sequencer command.

In each lane the field enters the command register of the MAC's third
operand. The lane read proof shows that this register holds the broadcast
field whenever the operand is valid in C0 (a). The banks' read pins take it
only from an operand that requests a read (b), and the operand register
takes it only after a valid command (c). It has no other consumer, so the
macro pins and every operand register are the same in both designs.

Sequencer mutant 24 is the same change of the same register, made in the
sequencer's own draw, and the top-level testbench runs it inside the same
top. The three proofs and the reading above therefore cover it in full.

9.4 Store merge of slot 7 (lane mutant 3)
-----------------------------------------

A store whose operand merges a partial load result from source 7 takes
slot 7 of the lane's 128 bits from the bypass even where the load left it
unwritten. The store then sends the loaded value of an element that a
masked load did not write. Source 7 is the load's C3 seen in the store's
C1, which happens when the store is granted a cycle after its earliest
grant, for instance when its only credit comes a cycle after the load's
beat. The change is in the store's operand alone.

The stimulus below shows it. Cycles count from the edge that accepts the
first op, every op is of element type r16, and the unit holds no credit
before cycle 33. Element ``i`` of a group is bits ``16*i+15`` to ``16*i``.
``op_valid`` is high only in the cycles that give ``op_data``, with
``op_ready`` high, and ``ld_valid`` only in those that give ``ld_data``.

+--------+----------------+--------------------------------------------------------------+
| Cycle  | Port           | Value                                                        |
+========+================+==============================================================+
| 0      | ``op_data``    | 0x0100001B, ``vld v0`` of group 0                            |
+--------+----------------+--------------------------------------------------------------+
| 2      | ``ld_data``    | every element 0x0001, but element 7 (bits 127 to 112) 0x0000 |
+--------+----------------+--------------------------------------------------------------+
| 4      | ``op_data``    | 0x0100011B, ``vld v4`` of group 0                            |
+--------+----------------+--------------------------------------------------------------+
| 6      | ``ld_data``    | element ``i`` 0xA000 + ``i``                                 |
+--------+----------------+--------------------------------------------------------------+
| 28     | ``op_data``    | 0x0120011B, ``vld v4`` of group 0 masked by v0               |
+--------+----------------+--------------------------------------------------------------+
| 30     | ``op_data``    | 0x0100201C, ``vst v4`` of group 0                            |
+--------+----------------+--------------------------------------------------------------+
| 32     | ``ld_data``    | element ``i`` 0xB000 + ``i``                                 |
+--------+----------------+--------------------------------------------------------------+
| 33     | ``st_credit``  | 1, the only credit                                           |
+--------+----------------+--------------------------------------------------------------+
| 43     | ``st_data``    | bits 127 to 112 are 0xA007 in the original and 0xB007 in the |
|        |                | mutant; every other element is 0xB000 + ``i`` in both        |
+--------+----------------+--------------------------------------------------------------+

With the credit in the cycle of the beat, or two or more cycles after it,
both designs send 0xA007. The stimulus was run in the simulator on the RTL
and on a copy of it that carries the mutation. The hazards run stores a
group straight after a masked load of it, but with credit at hand, and
the bypass distances phase of the chain run catches the mutant only at
``LANE_MULTS`` 4, so it survived the runs at 16.

The chain run now ends with a phase that stores masked loads with the
store credit returned 0 to 8 cycles after the masked beat (90 rounds,
about 3,070 cycles). Its masks leave every 16-bit slot of every lane
unwritten at r16 at every distance, and slot 7 in one lane a round at r32
and c16, and the reference model checks every store beat. On a copy of the
RTL with the mutation in every lane, the run fails with 9 errors at
``LANE_MULTS`` 16, all at a distance of 1 and all in slot 7, and with 12 at
4. The unchanged RTL passes, and the run's figures are unchanged.

9.5 Mask shadow rewrite (lane mutant 90)
----------------------------------------

The mutant writes the row of v0 named by ``msum_group`` with
``written_row`` in every cycle without a summary. The mask shadow proof
shows that this row already holds ``written_row`` then, so the write changes
nothing, with two exceptions: before the first summary of v0 reaches the
shadow after power-up, and after a reset that dropped a summary of v0 on
its way, until the next one. In both cases no write of v0 has reached the
shadow since the last reset, and the row belongs to v0, which the interface
leaves undefined after a reset until it is written, and forbids as a mask
before then (Vector Unit Interface, section 8.3). A later write of that
group replaces the written slots in both designs alike. A slot that a
partial write leaves alone keeps a value that no write has given it, in
either design. The mutant therefore changes only mask bits that the
interface leaves undefined.

9.6 Reduction width (lane mutant 96)
------------------------------------

The mutant's ``red_wide`` differs from the original's only after a cycle
without a reduction in C2. The reduction width proof shows that whenever
``red_valid`` is high, ``red_wide`` holds the width of the edge before,
which is what the mutant's register holds, so the two agree in every cycle
with ``red_valid`` high. In the top only lane 0's ``red_wide`` is
connected, and it goes only to the reduction tree. There the reduction
entry proof shows that the width entry register takes ``red_wide`` only at
an edge with ``red_valid`` high, and the entry register feeds only the
adders of ``red_sum``. The sum written back to the lane is therefore the
same in both designs.

9.7 Load buffer full (lane mutant 99)
-------------------------------------

The mutant changes the lane only when a beat meets a full load buffer of
48 groups, and then overwrites the oldest unread beat, which changes loaded
data. Beats come only for accepted loads (Vector Unit Interface, section
4.1), and the sequencer accepts a load only while all of its groups fit. It
reserves each accepted load's groups, frees one with each load write that
it grants, and counts every op that may still arrive as a load of 16
groups. A lane frees the group when the grant reaches its command register,
a few cycles after the grant, and by reading that comes before the first
beat of a load admitted on the freed room can reach the buffer. By that
reading no legal use fills a buffer, and the mutant would change nothing.

A proof was attempted with PDR on the op queue, a model of a legal master,
the load side's grant rule (a group is granted only while a beat waits in
the lanes) and a model of a lane's buffer, with the helper assertion that
every group of an accepted load is counted in exactly one place. It gave
neither a proof nor a counterexample in 600 s, and neither did a run on a
faulty queue that admits a load with the room of any other op, where an
overflow needs a trace of more than 50 cycles. The verdict is therefore
open, and no proof of it is in ``make formal``.

9.8 Command fields loaded in every cycle (sequencer mutants 94 and 90)
----------------------------------------------------------------------

Both mutants load a field of a walker's command in every cycle out of
reset, and not only when the walker requests: the MAC's vs2 kind (94) and
the store side's bypass source (90). The command fields proof shows that
each agrees with the original's field whenever its command is valid,
because the bank check grants a walker only on its request. In the
sequencer both fields are only outputs, and in the top they go only to the
two command broadcasts, where the broadcast fields proof shows that a valid
lane command carries the fields of a valid sequencer command.

In each lane the fields enter the command register of their operand, the
MAC's vs2 (operand 1) and the store (operand 5). A bank read request is
that operand's valid ANDed with bit 0 of its kind, and by the lane read
proof (b) the banks' read pins are formed only from requesting operands.
The operand select proof shows that the operand register loads only after
a valid C0, and then takes exactly what the kind, bank and source of that
C0 name. Neither field has another consumer, so the macro pins and every
operand register are the same in both designs.

9.9 Loads held behind the head (sequencer mutant 102)
-----------------------------------------------------

The mutant dispatches every op in order, so a load never leaves the queue
ahead of an op held at the head. The sequencer lets a load go early only
where the result is that of program order, so results are unchanged, but
such a load and the stores chained to it start later. In the stimulus
below a fourth ``vmac`` waits at the head while the MAC walker is full,
followed by a load and a store of v20. Cycles count from the edge that
accepts the first op, and every op is of element type r16 and unmasked.
``op_valid`` and ``ld_valid`` are driven as in section 9.4.

+----------------+----------------+------------------------------------------------------+
| Cycle          | Port           | Value                                                |
+================+================+======================================================+
| -17 to -2      | ``st_credit``  | 1 in every cycle, 16 credits                         |
+----------------+----------------+------------------------------------------------------+
| 0, 2, 4, 6     | ``op_data``    | 0x00073251, 0x00073351, 0x00073451, 0x00073551:      |
|                |                | ``vmac`` of v9, v13, v17 and v21 from v6 and v7      |
+----------------+----------------+------------------------------------------------------+
| 8              | ``op_data``    | 0xFFFF00051B, ``vld v20`` of every group             |
+----------------+----------------+------------------------------------------------------+
| 10             | ``op_data``    | 0xFFFF00A01C, ``vst v20`` of every group             |
+----------------+----------------+------------------------------------------------------+
| 10 to 40, even | ``ld_data``    | group ``g`` in ascending order, every element 0x1000 |
|                |                | + ``g``                                              |
+----------------+----------------+------------------------------------------------------+
| 29 to 38, then | ``st_valid``   | store beats of the original                          |
| 40 to 50 even  |                |                                                      |
+----------------+----------------+------------------------------------------------------+
| 30 to 39, then | ``st_valid``   | store beats of the mutant, with the same data        |
| 40 to 50 even  |                |                                                      |
+----------------+----------------+------------------------------------------------------+

The first ten store beats leave a cycle later in the mutant. The figure
that shows it is the departure cycle of each store beat in such a
sequence, or the cycles that a load waits in the queue behind a held head.
The stimulus was run as in section 9.4 on the sequencer of that run, in
which a store could not yet leave the queue early. The testbench's hazards
run builds this situation (phase loads behind held head) but checks only
results, which the mutant leaves unchanged. The chain run now times a load
and a store behind a held head and fails when they wait for it.

A store may leave the queue ahead of a held head in the same way as a
load (specification, section 5.1), so in this stimulus every group of the
store leaves 10 or 11 cycles after its beat. The ``chain`` run times the
case behind four ``vmac``, four ``vadd`` and two ``vslt`` into v1, with
the beats one a cycle, and reads 11 cycles for every group at
``LANE_MULTS`` 16 and 4 (figure ``load_to_store_cycles``).

Two more cases against the load-to-store bound (Vector Unit Interface,
section 5.3) were found after the early store. The lanes wrote their beats
in arrival order, so a load that waited for an older writer of its
register (``vmac v21``, then ``vld v21``, ``vld v20`` and ``vst v20``)
held the beats of v20 behind it, and the groups of v20 left 22 cycles
after their beats at ``LANE_MULTS`` 16 and 55 at 4, 67 and 244 with three
more ``vmac`` ahead. Dispatch sent the head ahead of an early load or
store, so 9 to 12 ``vnop`` between four held ``vadd`` and a load and a
store of v20 delayed the store to 21 or 22 cycles. Each load command now
names its beat's slot in the load buffer, a load that would wait for an
older writer in a compute walker stays in the queue while later loads pass
it, and dispatch takes a cleared load or store ahead of the head
(specification, sections 5.1, 6.5 and 12). The ``chain`` run times both
cases at ``LANE_MULTS`` 16 and 4, and every group leaves within 11 cycles.

9.10 Reading and limits
-----------------------

The following rest on reading of the RTL and of the sign-off reports, and
not on the proofs.

- The mutants themselves. In the mutated netlist of the earlier run, the
  enable of mutants 8 and 110 is one net that drives both macros of the
  bank, and the address, data and mask logic is unchanged. The field of
  mutant 104 has its own register, and no other command field changes. The
  changes of the survivors of this run are taken from the mutant check's
  descriptions (source line, condition or pin, and the register fed), and
  their mutated netlists were not read.
- The joins between proofs. In the sequencer, ``cmd_mac_c_reg``,
  ``cmd_mac_b_kind`` and ``cmd_st_byp`` are only outputs, and in the top
  they go only to the two broadcasts. In the lane, ``bank_data`` goes only
  to the operand crossbars, an operand's command register goes only to the
  banks' read ports and that operand's crossbar, a read request is the
  operand's valid ANDed with bit 0 of its kind, and an operand register
  changes only when its gated register's enable (``load_c1``) is high and
  ``scan_en`` is 0. Lane 0's ``red_wide`` goes only to the reduction tree,
  the other lanes' are unconnected, and the width entry feeds only the
  adders of ``red_sum``.
- The macro model as a stand-in for the kit's macro. Both bank mutants
  issue a read and a write of one address in one cycle, which the design
  never issues and the specification excludes (section 6.2). The model
  returns the old word for such a pair and has no check of it, and the
  macro's own behaviour for such a pair is not known. The verdicts hold for
  the RTL with the model. A check in the model would catch the three bank
  mutants, but the model is locked.
- Undefined mask bits. The verdict on lane mutant 90 reads the interface's
  rule on registers after a reset as applying to each element: an element of
  v0 that no write has reached since the reset is not used as a mask bit.
  The reduction entry proof relies on the project's model of the kit's
  clock gate cell.
- Lane mutant 99 rests on reading alone (section 9.7), and no run of the
  testbench is known to fill a lane's load buffer.
- Functional operation only. The proofs take ``scan_en`` at 0 (Vector Unit
  Interface, section 10.2). In a netlist with its chains, several of the
  unobservable mutants leave other values in scan flops (the command
  registers of 104, 24, 94 and sequencer 90, ``red_wide`` for 96, and
  shadow rows of undefined groups for lane 90), which a shift would show,
  but the interface defines neither the order nor the content of the
  chains.
- The stimulus of section 9.9 was run on the RTL only, in one simulator,
  and is not a run of the testbench.

The extra macro accesses of mutants 8 and 110 change the activity, and so
the power, but no port.
