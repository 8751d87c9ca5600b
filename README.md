<!-- ===========================================================================
README.md : vector unit block
=========================================================================== -->

# Vector unit

The vector unit executes decoded vector operations for one core of a
baseband vector DSP. It holds 32 registers of 8,192 bits in 16 element
groups, skips groups whose mask bits are all off, and chains a complex MAC,
an ALU and the load and store ports group by group. It is hardened in ASAP7
at 1.175 GHz (851 ps) as a sequencer partition (`vseq`), four copies of a
lane partition (`vlane`, eight 128x64 register-file macros each) and the
top (`vector_unit`).

![Routed top level](doc/layout_top.png)

The picture shows the routed top without its wires (run T37 of
`runs/README.rst`): the four lanes in rows, the sequencer in the centre of
the middle row and the register block region east of it.
`doc/layout_lane.png` shows the routed lane (run L35, which draws the same
picture as L30 at this size) with its eight macros in their two columns.

## Status

The last release is 1.2 (commit `874fe4f`, release run R4). Since then a
store may leave the op queue early, the register port starts an access
only while `reg_req` is high, and each lane's load buffer is read by slot,
so that a load that waits for an older writer no longer holds later loads;
the RTL changes, their tests and the other changes are listed in the
section Changes since release 1.2.

Every level was synthesized and laid out again at commit `aa1b0cc`, in a
new checkout with an empty build folder, as round R9 (`runs/load_summaries.rst`,
section 9): the flow's figures of each level (routed setup and hold, cells,
router markers) are those of L35, S15 and T37 at A0 and L36, S16 and T38
after the B0 ECO (`runs/README.rst`), and every figure that the partitions'
sign-off records write, wire lengths and power among them, is round R8's.
Round R9 judged each level of both revisions by the whole sign-off run with
`--record` on these databases, the partitions first and the tops after
them, and ran the project's own checks on them. The layouts' inputs have
not changed since `cf6b9f4` but for the top's routing steps (the same
commands gathered into procedures, and a clock gate's net given buffer
repeaters); the commits since change documents, the list of open items,
the failing cases of two checks, and the call of the stock flow under a
parallel make (`9fe814a`), with which both partitions placed byte for byte
as before.

Signed off (SIGNOFF PASS in R9): the lane and the sequencer, at A0 and at
B0.

Not signed off: the top. Its whole runs of R9 read SIGNOFF OPEN at A0 and
at B0: every check passed but the drop check, whose two items are open
with a reason that starts with `tool:`. The drop check draws each
partition's whole current at one node in the partition's middle and reads
6.22% (VDD) and 6.43% to 6.44% (VSS) there, against 2%. The project's drop
check (`make check-ir`), which draws each partition's current along its
supply pins, stands in for it and reads 1.587% and 1.305%. The first A0
run was ended by the kernel for memory beside the B0 run; the run made
again gives the A0 verdict.

Every other check of the tops passed, among them slack, electrical,
clocks, levels (the partitions' R9 runs on the same GDS), drc (the deck on
230 of the die's 1,148 windows, with no marker), LVS, routing (no marker
of the router's checker), equivalence, gate-level simulation, bench (15 of
15), coverage and mutants (29 of 30, 19 of 20).

The table below gives the targets of the specification against what was
measured at A0 and at B0, and whether each is closed or open. Figures of
the sign-off command come from R9's run of the level named; the project's
own checks (`make check-levels`, `flat-timing`, `sims`, `equiv`,
`check-ir`, `check-slack`, `check-eco`, `check-cuts` and their B0 twins)
ran on R9's databases in round R9. Placed figures come from R9's
placements, which read as those of L35, S15 and T37.

| Target | Required | A0 (R9; layout of `aa1b0cc`) | B0 (R9; layout of `aa1b0cc`) | State |
|---|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | setup (sign-off): lane +15.4 ps, sequencer +20.0 ps, top +30.3 ps; flat over the levels +11.2 ps | setup (sign-off): lane +11.4 ps, sequencer +20.0 ps, top +30.3 ps; flat +1.0 ps | closed |
| Hold | hold uncertainty 5 ps (A0), 10 ps (B0) | sign-off: lane +8.9 ps, sequencer +12.2 ps, top +8.1 ps; flat +8.6 ps | sign-off: lane +3.9 ps, sequencer +7.2 ps, top +3.1 ps; flat +3.6 ps | closed |
| Max transition | data 100 ps (A0), 80 ps (B0); clock 60 ps | sign-off: lane 96.7, sequencer 77.3 ps, top 64.4 ps (at a lane pin, whose own limit is 72.6 ps); flat data 97.3 ps, clock 55.9 ps | sign-off: lane 76.7, sequencer 67.6 ps, top 72.6 ps; flat data 75.9 ps, clock 56.2 ps | closed |
| Placed setup within 5% | WNS -43 ps or better | lane -25.5 ps (a scan output, listed), sequencer +42.2 ps, top -34.8 ps (the synchronous reset's buffer chain, listed) | (placement of A0) | closed (both within the target; the project's check lists them) |
| Router violations | 0 | lane 0, sequencer 0, top 0 | lane 0, sequencer 0, top 0 | closed |
| Cells | about 320,000 placed | 4 x 86,837 lane, 22,029 sequencer, 11,634 top, 381,011 in all | 4 x 87,004, 22,029, 11,719 top, 381,764 in all | measured |
| Cells changed by B0 | at most 4% a level | -- | lane 0.39%, sequencer 0.005%, top 1.52% | closed |
| Hold-cell area (B0) | under 7% of a level's cell area | (no limit at A0) | lane 6.05%, sequencer 0.78%, top 5.79% (A0's and B0's together) | closed |
| SLVT share | at most 35% of cells | lane 7.7%, sequencer 5.8%, top 4.8%, all 7.5% | lane 7.7%, sequencer 5.8%, top 4.9%, all 7.5% | closed |
| Outline | 1.5 : 1 | 408.240 x 272.160 um, in the locked limits | unchanged (frozen) | closed |
| Utilization at start | lane 62%, sequencer 66% | lane 61.8%, sequencer 67.9% (the floorplan check allows 2 points) | (placement of A0) | closed |
| Channels | at most 12 um | 10.8 um | 10.8 um | closed |
| Port registers near the mean | within 5% of the period (42.55 ps) | sign-off's check of the top's port registers passes, with the west input registers listed as clocked apart for pin timing; the project's check of the registers on partition pins reads +67.9 ps (slow) at the top's reduction registers and +44.1 ps at the sequencer's command registers, against 42.6 ps; the lanes' +22.3 ps and the fast corner (+31.7 ps) meet | the same; the project's check +67.8 ps and +44.1 ps | **open** (the project's check of partition pins, listed) |
| Static IR drop | 1% a partition, 2% top, 3% a rail | lane 0.705%, sequencer 0.397%; top, sign-off: 6.22% (VDD) and 6.43% (VSS) at the lanes' one node, with each lane at its own run's 98.05 mW (404.8 mW in all); project's check: 1.587% (VDD), 1.305% (VSS), 2.292% and 2.010% with a lane's own | lane 0.705%, sequencer 0.397%; top, sign-off: 6.22% (VDD) and 6.44% (VSS) at the lanes' one node | **open** (top: sign-off's items listed as `tool:`) |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | the same RTL | closed |
| Load to store | at most 12 cycles | 11 cycles at the pins (`load_to_store_cycles`) at `LANE_MULTS` 16 and 4: the worst of a direct copy; of a load and store behind four `vmac`, four `vadd` or two `vslt` held at the head, with the store in every place of the queue; of a load and store of v20 behind `vld v21` waiting for `vmac v21`, alone and behind three more `vmac`; and of 9 to 12 `vnop` between four held `vadd` or `vmac` and the load and store, with the beats 3 or 5 cycles after the store | the same RTL | closed |
| Chaining bound | at most 8 cycles | 7 cycles (`chain_read_cycles`): the worst of every chained read at the pins, from the producer's first readable cycle to the consumer's C1, for a load, an ALU op and a MAC op each writing a mask register, with consumers in other walkers and consumers masked by the result (ALU result to a masked consumer 7, load 6, MAC 5, every data read 0) | the same RTL | closed |
| Bench | every run passes | top 15 of 15, lane and sequencer every item (R9) | the same bench, at every B0 level (R9) | closed |
| Coverage | 90% of lines and branches | lane and sequencer 100% and 100%; the top's check passed (R9) | the same | closed |
| Mutants | 85% of 30, 70% of 20 in control | R9: lane 29 of 30 and 17 of 20, sequencer 28 of 30 and 18 of 20, top 29 of 30 and 19 of 20 | R9: lane 29 and 17, sequencer 28 and 18, top 29 and 19 | closed |
| Equivalence | routed netlist equal to RTL (B0: to A0) | sign-off at every level (R9); the project's two-step check at every level | sign-off against the A0 netlist at every level (frozen logic); the project's check of each B0 netlist against the RTL | closed |
| Scan | every chain shifts | all 40 chains through every level; no control output unknown after reset | the same on the B0 netlists | closed |
| DRC | the kit's deck finds nothing | lane 0, sequencer 0, top 0 in its 230 sampled windows (R9); the project's check of V6 cut pairs in the whole top finds none | lane 0, sequencer 0, top 0 in 230 windows (R9); none in the B0 top | closed (the top's deck on a sample of its windows) |
| Routing rules | no marker of the routing check | lane, sequencer and top pass (R9) | lane, sequencer and top pass (R9) | closed |
| Sign-off | SIGNOFF PASS at every level | lane PASS, sequencer PASS, top OPEN (the drop check's `tool:` items) | lane PASS, sequencer PASS, top OPEN (the same) | **open** (top) |

What is open is listed, with its figure and cause, in `signoff/pending`:

- the top's drop check at A0 and at B0, which draws each partition's whole
  current at one node in its middle, for which the project's drop check
  stands in;
- the project's check of registers on partition pins, which reads the
  top's reduction registers +67.9 ps and the sequencer's command registers
  +44.1 ps after the top flops' mean at the slow corner, against 42.6 ps;
- the placed setup of the lane (-25.5 ps at a scan output) and of the top
  (-34.8 ps on the synchronous reset's buffer chain), both within the
  placed target of -43 ps and met once routed.

Weaknesses that are known and not mended:

- a load that waits in the load walker for an older reader of its register
  (a store or compute op still to read it), or for a write already granted,
  still holds the loads behind it there; the queue holds back only loads
  with an older writer in the MAC or ALU walker;
- the queue tries one load a cycle, spends two cycles on a load that it
  passes over, and tries a passed load again only after every later load,
  so a load can stay in the queue for some cycles after its writer leaves;
  a load at the head, while a compute op is in flight, leaves a cycle after
  the search reaches it;
- the lane's unit bench pairs loads with beats in arrival order, so it
  cannot tell a lane that reads by slot from one that reads the oldest
  beat; reads out of arrival order are exercised by the top-level
  testbench's chain run only, and the sequencer's unit bench has no
  directed test of two loads that share a register while one is held;
- the load path's RTL change was checked by simulation (the top-level
  testbench, the unit benches and the sign-off mutants) and by sign-off's
  comparison of the routed netlists with the RTL, and by no formal proof of
  its own; the same holds for the op queue's change for area of
  `4321549`;
- the clock step after routing added one repeater in L35, for five loads of
  a gated clock net in the lane, a stage that the tree builder did not
  balance;
- the sequencer's start utilization, 67.9%, is 0.1 point inside the
  floorplan check's band, and synthesis moved the sequencer's area by up to
  60 um2 between near-equal netlists, so a small change of its RTL can put
  it outside;
- the lane's B0 setup is +1.0 ps, on the MAC's reduction into its merge
  register;
- the tree builder reaches the latencies of the top's clock plan only in
  part and not smoothly: over L30's views it put the reduction registers
  up to 59 ps (slow) after the top flops' mean in T25 and +29.5 ps in T30,
  from the same settings, +41.6 ps in T34 and +67.9 ps in T37, whose
  placement differs from T34's by one port buffer, so the plan's settings
  have to be checked again after every change of the top or its
  partitions;
- the top's west registers lie beyond sign-off's window for registers on
  port paths, by design and listed;
- the top's hold cells take 5.79% of its cell area after the B0 ECO,
  within the limit of 7%; 46.2 um2 of the 93.7 um2 mend the lanes' store
  outputs into the east registers and 36.6 um2 the west pins into the west
  registers, the two ends that the clock plan moves;
- the lane's placement changes widely with small changes of its inputs: the
  change of 96 cells in its netlist moved its placed slack from -2.7 to
  +11.1 ps, and six new pins let the IO placer crowd the command pins into
  one end of their span, which stalled its router; its pins are now fixed
  by a map;
- the router's last check can leave spacing markers where a top wire ends
  next to a partition's closed inside, and its rules allow V6 cuts 34 nm
  apart where the kit's deck asks 45 nm; the top's flow routes such nets
  again under keep-outs after the fact (two cut pairs in T37, which took
  seven rounds), rather than
  keeping such wires out of the edge band;
- sign-off's drc runs the deck on a sample of the top's windows, so the
  rest of the merged GDS is unchecked by it;
- each GDS carries the date on which it was written, so a rebuild of a
  level with the same layout gives a GDS that no sign-off run has read:
  the top's levels and power checks then no longer find the partitions'
  runs, and every run after the rebuild must be made again;
- the two tops' whole sign-off runs side by side outgrow the machine's
  47 GB when their drop checks meet (in round R9 the kernel ended the A0
  run, which was then made again), so `make signoff` runs them one after
  the other unless told otherwise;
- the project's drop check spreads each partition's current evenly along
  its supply pins rather than where the partition draws it, and takes M8 and
  M9 at M7's resistance, which the platform leaves unset;
- surviving mutants (design review, section 9): the survivors of the
  runs of R9 are
  changes that the formal proofs of section 9 cover (the MAC and store
  command registers loaded in every cycle, a macro reading in every cycle,
  the mask shadow's write without a summary), and the inverted bit 1 of an
  early load's element type, which the lane does not read and which is
  shown unobservable by reading only;
- the chain run folds into its load-to-store figure the rounds with writers
  of the stored register behind the store, reading "the load is the newest
  writer" among the ops older than the store; read more strictly, those
  rounds would check data only;
- the reset test's check that a read ended by `reg_rst_n` in its third
  `reg_clk` cycle gets no `reg_ack` is stricter than the interface (section
  8.4), which promises `reg_ack` low only from cycle 2 of the reset; it
  passes because the front end's reset and the acknowledge meet at one edge
  and the reset wins;
- the op queue's change for area (commit `4321549`) was checked by every
  testbench run giving the same check and cycle counts as before it, and
  not by a formal equivalence check;
- the sequencer's unit bench checks the specification's bound on a masked
  consumer (8) and not the design's own figure (7), so a sequencer that
  took the summaries one cycle later would still pass it;
- a comment in the sequencer's MAC walker gives the MAC's merge under its
  mask in C5 as the reason why mask writers wait behind a paced masked MAC
  at `LANE_MULTS` 4, while the lane looks the mask up in C1; the hold is
  kept and its need was not worked out again;
- the sequencer's compute and memory walkers, and the lane's ALU and load
  pipelines, repeat some of each other's code; the copy of the final
  database's files stands three times in the layout makefiles.


## Changes since release 1.2

- the sequencer's RTL: the oldest store may leave the op queue ahead of
  older ops when no older op in the queue writes its `vs1` (specification,
  sections 5.1 and 12); the early store and the early load select only the
  fields that differ between stores or loads;
- the RTL of every level: each load command names its beat's slot in the
  lanes' load buffers (new lane pin `cmd_ld_slot`), slots are freed in
  order of arrival, a load that would wait for an older writer in a compute
  walker stays in the op queue while later loads pass it, and dispatch
  takes a cleared load or store ahead of the head (specification, sections
  3.3, 5.1, 6.5 and 12); the chain run's cases read 11 cycles where they
  read up to 67 (244 at `LANE_MULTS` 4);
- the top's RTL: the register port front end starts an access only while
  `reg_req` is high and captures the fields at that edge, and its access
  registers load only then (specification, sections 7 and 12);
- the testbench: the `reset_reg` run ends a read of `ID` by `reg_rst_n` in
  its first three `reg_clk` cycles while the pins carry a write of
  `SCRATCH` or a counter clear, and checks `SCRATCH` and the counters; the
  `chain` run times loads and stores behind ops held at the head of the
  queue, with the store in every place of the queue and writers one bit
  away from the stored register, behind a load that waits for an older
  writer and behind `vnop` that retire at dispatch, and checks a store
  behind a writer of its own register; the unit benches of the lane and the
  sequencer read the load buffer by slot;
- synthesis: the sequencer is built at the longest search effort, which
  brings its start utilization to 67.9% with the load path (70.9% at the
  default effort; tools/README.rst, section 4);
- the layout flow: the lane's pins are placed from a fixed map, L30's with
  the new pins added (`flow/vlane/pin_map.tcl`, written by
  `scripts/pin_map.py`); the lane's tree builder buffers tree wires over
  50 um; after routing, a clock net whose loads read over 57 ps has its
  driver sized up, or a repeater added where the driver is the largest
  already (`flow/scripts/route_clock_slew.tcl`); the top's V6 cut pairs
  under the kit deck's 45 nm are routed again under keep-outs
  (`flow/scripts/top_route_cuts.tcl`), and `make check-cuts` (in the
  routed checks of continuous integration and the project's own checks)
  fails on any; a signal input of the top whose one load is neither a
  buffer nor a partition pin gets a buffer after global placement;
- the documents: what the lane relies on (specification, section 11.1),
  the MAC's bypass stages below 16 multipliers (sections 6.1 and 11.1),
  clock periods and stopped clocks (interface, section 8.1), `scan_en`,
  which is not timed (interface, section 2.2), and the order in which loads
  write and dispatch takes ops (specification, sections 3.3, 5.1 and 6.5);
- the layout flow runs the stock flow's stages one at a time under a
  parallel make, where they had raced for a stage's files and stopped;
- the databases of every level at A0 and B0 (L35, S15, T37, L36, S16,
  T38), built again from an empty build folder and judged by round R9.

No ECO script or metal patch of the earlier layouts was made unneeded by
the new one: the B0 ECO of `flow/eco/` is a scripted repair and ran on the
new databases, and the top's cut pairs are mended inside its routing stage.

## Release 1.2

Release 1.2 is commit `874fe4f`, with the databases and
sign-off of release run R4 (commit `75be6ae`). It changes against release
1.1:

- the lane's RTL: a load's mask summaries and shadow update come from its
  result in C2 (specification, sections 6.3 and 12), so that a consumer
  masked by a group that a load wrote reads it 6 cycles after the load's
  result, where it read it after 9 against the chaining bound of 8; it was
  found by the `chain` run of the top-level testbench, which now times every
  chained read at the pins (`chain_read_cycles`, 9 before and 7 after) and
  fails above 8;
- the specification and the interface: the cycle of a lane's macro read
  and of partial reads over it, the chaining and load-to-store bounds, the
  lane's r16 partial sum, and the register values after reset;
- the layout flow: a repeater on any clock net whose loads read over 54 ps
  after the tree (the new lane's tree broke the 60 ps clock limit on four
  leaf buffers), the top's nets with router markers at a partition's edge
  band routed again under keep-outs, the buffer on each top port kept from
  the repairs after the tree (one repair had removed that of `op_valid`)
  and open to sizing in the B0 ECO;
- every level's databases at A0 and B0 (runs L30, S8, T25, L31, S9, T27);
- verification: the `chain` run's stores of masked loads with the store
  credit returned 0 to 8 cycles after the beat, formal proofs of
  the surviving mutants (`make formal`), and the unit benches as make
  targets (`make unit-sims`), with the sequencer bench's lane model
  returning every summary in the lanes' own cycle.

`make handoff HANDOFF_RUN=R4` wrote both revisions of every level, as for
release 1.1: 66 files, 1.7 GB, with a manifest that names run R4 at commit
`75be6ae-modified`, since the runs had rewritten the clone's
`runs/signoff.csv`. The integration notes (`doc/integration.rst`) give the
block's pins and budgets, supply and drop, views, what B0 changes and what
stays open.


## Release 1.1

Release 1.1 is commit `a01220b`, with the figures of release run R2
(`runs/release.rst`). It changes the top from release 1.0 (commit
`342e29a`), whose B0 top held 5,932 hold cells, 25.3% of its cell area,
against 7%. The cause was read from the paths (`runs/top_hold.rst`): the
top flops sit about 300 ps (fast) down a tree balanced to the lanes'
registers, the west inputs' hold checks get no clock reconvergence credit,
and the 5% derates on both clock paths took about 32 ps off their budget,
while the lanes' outputs into the east registers lost about 23 ps for
their split near the lanes' pins. Release 1.1 changes:

- the top's clock plan (floorplan document, section 8, reviewed with nine
  findings in the design review, section 8): the west pin registers are
  clocked early, and the partitions and the other top registers late,
  against the mean, from the hold and setup budget of each interface;
- the top's hold repair: the kit's delay cells are allowed after placement
  (the platform's don't-use pattern had barred them), hold is mended only
  where it misses, to 8 ps, and 25 ps of setup are kept in hand;
- the top's sign-off settings list the west pin registers as clocked apart
  for pin timing, and the project's cross-level check reads that list;
- reports of each interface's timing before hold repair and of the hold
  cells by the interface they mend, after the tree and at the end;
- the B0 set-up's two reads of the parasitics, kept, with their cause
  measured (`runs/b0_eco.rst`, section 7).

The lane and the sequencer are unchanged and signed off at A0 and at B0,
as in release 1.0. `make handoff HANDOFF_RUN=R2` writes both revisions of
every level: GDS, LEF, Liberty of the slow, typical and fast corners,
netlist, SPEF of every corner and constraints of the functional and shift
modes, with a manifest of every file, its SHA-256, run and commit
(66 files, 1.7 GB, written in R2's clone). The integration notes
(`doc/integration.rst`) give the block's pins and budgets, clocks and
resets, supply, bumps and drop budget, layers and blockages, the views,
what B0 changes and what stays open.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench; `tb/models/` simulation models of the macro and clock-gate cells |
| `model/` | Python reference model and its tests |
| `tests/` | unit benches (`tests/unit/`), formal proofs (`tests/formal/`), scan and reset harnesses, test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level, functional and shift modes |
| `flow/` | floorplan generation, layout settings and hooks of each level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design files |
| `scripts/` | project checks: floorplan, slack, scan shift, four-state reset, flat timing, cross-level figures |
| `runs/` | table of runs, records of the runs that decided something, sign-off figures (`signoff.csv`) |
| `tools/` | the tools used for each step, their versions and settings |

## Tools

Sign-off is the installed `signoff` command, which is a required tool;
only its SIGNOFF PASS counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker are named, with their versions and
the step that each runs, in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts (`$FLOW_HOME`) with the hooks of `flow/`. Python 3
with pytest runs the model's tests.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of the sources, bench and mutants, the unit benches, the formal proofs, synthesis and early sign-off of every level, the flow of every level to its final database with the floorplan, slack and router checks, equivalence, scan and reset simulations, flat timing and the cross-level figures |
| `make test` | `signoff run signoff/vector_unit.toml --only lock,design,bench,mutants` |
| `make signoff` | from a clean checkout: every level built to GDS at A0, the B0 ECO on copies of the routed databases, the whole sign-off of each level of both revisions (recorded in `runs/signoff.csv`), and the project's own checks of both revisions |
| `make handoff HANDOFF_RUN=NAME` | GDS, LEF, Liberty and SPEF of every corner, netlist and constraints by mode of every level of A0 and B0 in `build/handoff`, with `manifest.tsv` naming the run and commit |
| `make unit-sims` | the unit benches of the lane and the sequencer at `LANE_MULTS` 16 and 4, and of the register port; `make unit-sims-case` shows the sequencer bench failing on a bad input |
| `make formal` | the formal proofs that the surviving mutants change nothing at the ports (design review, section 9); `make formal-case` runs each on a faulty copy of its unit, where it must fail |
| `make synth-vlane`, `synth-vseq`, `synth-top` | synthesis of one level into `build/LEVEL/synth.v` |
| `make -f flow/flow.mk final-LEVEL` | one level from its netlist to its final database |
| `make b0-top` | the B0 ECO of the partitions and then of the top, on copies of their A0 databases |
| `make signoff-LEVEL`, `signoff-LEVEL_b0` | the whole sign-off of one level and revision |
| `make check-ir` | the project's drop check of the top, fed at the bumps, after the sign-off runs of every level |
| `make check-eco`, `equiv-b0`, `sims-b0`, `flat-timing-b0`, `check-levels-b0` | the project's own checks of B0: hold-buffer area and SLVT share, equivalence, scan and reset simulations, flat timing and cross-level figures with B0's targets |

`build/` holds every result and is never committed.
