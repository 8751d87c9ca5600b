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

The picture shows the routed top without its wires (run T30 of
`runs/README.rst`): the four lanes in rows, the sequencer in the centre of
the middle row and the register block region east of it.
`doc/layout_lane.png` shows the routed lane (run L30, which draws the same
picture as L27 at this size) with its eight macros in their two columns.

## Status

The last release is 1.2 (commit `874fe4f`, release run R4). Since then a
store may leave the op queue early, and the register port starts an access
only while `reg_req` is high; both RTL changes, their tests and the other
changes are listed in the section Changes since release 1.2.

The sequencer and the top were synthesized and laid out again at commit
`4321549` in the clone of release run R4, whose build folder was kept, as
S12 and T30 at A0 and S13 and T31 after the B0 ECO (`runs/README.rst`);
the lane, built again there from the netlist of `434b896`, came out
byte-identical to L30 and L31. Sign-off
round R6 judged each level of both revisions by the whole sign-off run with
`--record` in that clone (`runs/load_summaries.rst`, section 6): the
sequencer, the tops and the lane's B0 at `4321549`, and the lane's A0 in
round R5 at `897fda4`, whose only difference for the lane is the
sequencer's op queue that its testbench simulates. The project's own
checks of both revisions ran on R6's databases.

Signed off (SIGNOFF PASS in R6): the lane and the sequencer, at A0 and at
B0.

Not signed off: the top. Its A0 run gives SIGNOFF FAIL with 27 checks
passed: drc found one marker of the kit's deck (V6.S.1-2-3, two V6 cuts
40 nm apart where the router reaches the pin `cmd_mac_b_byp[1]` of
`u_lane3` through a short M7 jog, net `net5773`, at (195.79, 51.82)), and
the static drop check is open on its items listed with a reason that
starts with `tool:`, as in the releases before. The drop check draws each
partition's whole current at one node in the partition's middle, and reads
6.30% (VDD) and 6.52% (VSS) there, against 2%; the project's drop check
(`make check-ir`) stands in for it. The B0 run gives SIGNOFF FAIL with
28 checks passed, on the same drc marker, and the drop check reads 6.30%
and 6.52% there as well. The project's own checks of the B0 top find its
hold cells at 7.48% of its cell area, against the B0 limit of 7%, and flat
timing across the levels at -5.2 ps of setup at B0; both are listed. The
marker needs an ECO of the routed top that routes that net again, and the
top's sign-off must then run again.

Two misses against the load-to-store bound remain open in the design; they
are described below the table. No hand-off was written for these
databases (section Changes since release 1.2).

The table below gives the targets of the specification against what R6
measured at A0 and at B0, and whether each is closed or open. Figures of
the sign-off command come from R6's run of the level named (the lane's A0
from R5); the project's own checks (`make check-levels`, `flat-timing`,
`sims`, `equiv`, `check-ir`, `check-slack`, `check-eco` and their B0
twins) ran on R6's databases after its sign-off runs. Placed figures come
from the placements of L30, S12 and T30. The mutant figures of the
commits after `4321549`, whose chain run has more cases, are given in
`runs/load_summaries.rst`, section 6.

| Target | Required | A0 (R6, `4321549`; lane R5, `897fda4`) | B0 (R6, `4321549`) | State |
|---|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | setup: lane +28.1 ps, sequencer +22.5 ps, top +11.4 ps; flat over the levels -2.5 ps (listed) | setup: lane +20.5 ps, sequencer +22.5 ps, top +11.4 ps; flat -5.2 ps (listed) | **open** (flat timing, listed) |
| Hold | hold uncertainty 5 ps (A0), 10 ps (B0) | lane +9.4 ps, sequencer +12.1 ps, top +6.0 ps; flat +8.2 ps | lane +4.4 ps, sequencer +7.1 ps, top +1.0 ps; flat +3.2 ps | closed |
| Max transition | data 100 ps (A0), 80 ps (B0); clock 60 ps | sign-off: lane 94.4, sequencer 80.3, top 86.1 ps; flat data 98.2 ps, clock 57.2 ps | sign-off: lane 76.9, sequencer 72.6, top 75.1 ps; flat data 76.7 ps, clock 57.9 ps | closed |
| Placed setup within 5% | WNS -43 ps or better | lane +11.1 ps, sequencer +54.0 ps, top +32.7 ps | (placement of A0) | closed |
| Router violations | 0 | lane 0, sequencer 0, top 0 | lane 0, sequencer 0, top 0 | closed |
| Cells | about 320,000 placed | 4 x 88,820 lane, 22,384 sequencer, 11,505 top, 389,169 in all | 4 x 88,994, 22,386, 11,602 top, 389,964 in all | measured |
| Cells changed by B0 | at most 4% a level | -- | lane 0.393%, sequencer 0.018%, top 1.66% | closed |
| Hold-cell area (B0) | under 7% of a level's cell area | top 7.52% (no limit at A0) | lane 5.72%, sequencer 0.82%, top 7.48% (A0's and B0's together) | **open** (top, listed) |
| SLVT share | at most 35% of cells | lane 7.8%, sequencer 11.2%, top 4.3%, all 7.9% | lane 7.8%, sequencer 11.2%, top 4.4%, all 7.9% | closed |
| Outline | 1.5 : 1 | 408.240 x 272.160 um, in the locked limits | unchanged (frozen) | closed |
| Utilization at start | lane 62%, sequencer 66% | lane 61.7%, sequencer 67.8% (the floorplan check allows 2 points) | (placement of A0) | closed |
| Channels | at most 12 um | 10.8 um | 10.8 um | closed |
| Port registers near the mean | within 5% of the period (42.55 ps) | sign-off's check passes, with the west input registers listed as clocked apart for pin timing; the project's check of the top's registers on partition pins reads +29.5 ps (slow) at the farthest, the reduction registers, within 42.6 ps | the same tree (+29.5 ps) | closed |
| Static IR drop | 1% a partition, 2% top, 3% a rail | lane 0.765%, sequencer 0.367%; top, sign-off: 6.30% (VDD) and 6.52% (VSS) at the lanes' one node; project's check: 1.607% (VDD), 1.322% (VSS), 2.372% and 2.021% with a lane's own | lane 0.765%, sequencer 0.367%; top, sign-off: 6.30% (VDD) and 6.52% (VSS) at the lanes' one node | **open** (top: sign-off's items listed as `tool:`) |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | the same RTL | closed |
| Load to store | at most 12 cycles | 11 cycles at the pins (`load_to_store_cycles`), the worst of a direct copy and of a load and store behind four `vmac`, four `vadd` or two `vslt` held at the head of the queue, with the store leaving from every place in the queue; over 12 in the two cases below, which no run holds | the same RTL | **open** |
| Chaining bound | at most 8 cycles | 7 cycles (`chain_read_cycles`): the worst of every chained read at the pins, from the producer's first readable cycle to the consumer's C1, for a load, an ALU op and a MAC op each writing a mask register, with consumers in other walkers and consumers masked by the result (ALU result to a masked consumer 7, load 6, MAC 5, every data read 0) | the same RTL | closed |
| Bench | every run passes | top 15 of 15, lane and sequencer every item, in R6 and again on the commits after it | the same bench, at every B0 level (R6) | closed |
| Coverage | 90% of lines and branches | 100% and 100% at every level | 100% and 100% | closed |
| Mutants | 85% of 30, 70% of 20 in control | R6: top 29 of 30 and 19 of 20, lane 29 of 30 and 17 of 20 (R5), sequencer 27 of 30 and 18 of 20; with the later chain run: top 29 and 19, lane 29 and 17, sequencer 29 and 18 | R6: top 29 and 19, lane 29 and 17, sequencer 27 and 18 | closed |
| Equivalence | routed netlist equal to RTL (B0: to A0) | sign-off at every level; the project's two-step check at every level | sign-off against the A0 netlist at every level (frozen logic); the project's check of each B0 netlist against the RTL | closed |
| Scan | every chain shifts | all 40 chains through every level; no control output unknown after reset | the same on the B0 netlists | closed |
| DRC | the kit's deck finds nothing | lane 0, sequencer 0, top 1 marker (V6 spacing at a lane pin), on the windows that sign-off samples (230 of 1,148) | lane 0, sequencer 0, top 1 marker (the same) | **open** (top) |
| Routing rules | no marker of the routing check | lane, sequencer and top pass | lane, sequencer and top pass | closed |
| Sign-off | SIGNOFF PASS at every level | lane PASS, sequencer PASS, top FAIL (drc; drop check open) | lane PASS, sequencer PASS, top FAIL (drc; drop check open) | **open** (top) |

What is open is listed, with its figure and cause, in `signoff/pending`:

- the top's drop check at A0 and at B0, which draws each partition's whole
  current at one node in its middle, for which the project's drop check
  stands in;
- flat timing across the levels, which reads -2.5 ps of setup at A0 and
  -5.2 ps at B0 on `ld_valid` into the west load slices' clock gates (the
  flow read +11.1 ps there, and sign-off +11.4 ps for the whole top), and
  meets hold (+8.2 and +3.2 ps);
- the top's hold cells at B0, 7.48% of its cell area against 7%, 69.4 um2
  of them on the lanes' store outputs into the east registers;
- the drc marker of the top at A0 and B0, which fails both top runs and
  stays listed until an ECO routes its net again.

The project's check of the top's registers on partition pins now passes at A0
and B0 (the reduction registers +29.5 ps after the mean, within 42.6 ps,
where R4 read +54.3 ps), and its open items were removed.

Two misses against the load-to-store bound remain open in the design, and
were found after the change (design review, section 9.9; integration
notes, section 12):

- loads leave the op queue in order among themselves, so a load that waits
  there because an older op still in the queue names its `vd` holds the
  load that a store is chained to, and the beats of that load wait in the
  lanes; behind a held `vmac`, the chained groups left 31 to 46 cycles
  after their beats in one simulation of the RTL at `LANE_MULTS` 16;
- ops that retire at dispatch (`vnop`) take the dispatch cycle ahead of an
  early load or store, so 9 to 12 of them between a held op and a chained
  load and store delay the store to 21 or 22 cycles, at `LANE_MULTS` 16
  and 4, in runs of the chain stimulus that are not part of the committed
  run.

The interface's conditions for the bound (section 5.3) exclude neither
case. No committed testbench run holds them, because such a run would fail
sign-off's bench at every level; the load-to-store row of the table stays
open for them.

No ECO script or metal patch of the earlier layouts was made unneeded by
the new one: the B0 ECO of `flow/eco/` is a scripted repair and ran on the
new databases.

Weaknesses that are known and not mended:

- the tree builder reaches the latencies of the top's clock plan only in
  part and not smoothly: over L30's views it put the reduction registers
  up to 59 ps (slow) after the top flops' mean in T25 and +29.5 ps in T30,
  from the same settings, so the plan's settings have to be checked again
  after every change of the top or its partitions;
- the top's west registers lie beyond sign-off's window for registers on
  port paths, by design and listed;
- flat timing takes the port budgets from the mean of every register, the
  lanes' included, rather than from the top flops' mean; the top's repairs
  keep 25 ps of setup in hand for it, but the flow keeps each signal port's
  buffer from the repairs after the tree, and in T30 the path from
  `ld_valid` through its BUFx2 port buffer to the west load slices' clock
  gates kept only +11.1 ps, which flat timing reads as -2.5 ps (A0) and
  -5.2 ps (B0);
- the top's hold cells grew from 3.85% (release 1.1) to 6.58% (T25) and
  7.52% (T30) of its cell area, over the B0 limit of 7%; 69.4 um2 of the
  120.2 um2 mend the lanes' store outputs into the east registers (54.5 um2
  in T25), whose capture the clock plan places after the lanes' launch;
- the lane's placement changes widely with small changes of its inputs: the
  change of 96 cells in its netlist moved its placed slack from -2.7 to
  +11.1 ps, and its final database from 81,236 to 88,820 cells;
- the router's last check can leave spacing markers where a top wire ends
  next to a partition's closed inside; the top's flow routes those nets
  again under keep-outs (three in T25), which mends the symptom rather than
  keeping such wires out of the edge band; in T30 the router also reached a
  lane pin through two V6 cuts 40 nm apart, which its own check passed and
  the kit's deck does not;
- sign-off's drc runs the deck on a sample of the top's windows, so the
  rest of the merged GDS is unchecked by it;
- the project's drop check spreads each partition's current evenly along
  its supply pins rather than where the partition draws it, and takes M8 and
  M9 at M7's resistance, which the platform leaves unset;
- surviving mutants (design review, section 9): the survivors of R6 and of
  the later runs are changes that the formal proofs of section 9 cover (the
  MAC and store command registers loaded in every cycle, a macro reading in
  every cycle, the mask shadow's write without a summary, the reduction
  width), and the lane's load buffer accepting a beat when full, which is
  not decided, since no run fills a lane's load buffer; the chain run's
  checks of the early store do not reach a store in the last place of a
  full queue;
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
  older ops when no older op in the queue writes its `vs1`, in order among
  stores and after an early load in the same cycle (specification, sections
  5.1 and 12); the early store selects only the fields that differ between
  stores, and the marks of the ops ahead of the oldest load or store come
  from its place, which keeps the sequencer at 67.8% at the start;
- the top's RTL: the register port front end starts an access only while
  `reg_req` is high and captures the fields at that edge, and its access
  registers load only then (specification, sections 7 and 12);
- the testbench: the `reset_reg` run ends a read of `ID` by `reg_rst_n` in
  its first three `reg_clk` cycles while the pins carry a write of
  `SCRATCH` or a counter clear, and checks `SCRATCH` and the counters; the
  `chain` run times loads and stores behind ops held at the head of the
  queue, with the store in every place of the queue and writers one bit
  away from the stored register, and checks a store behind a writer of its
  own register;
- the documents: what the lane relies on (specification, section 11.1),
  the MAC's bypass stages below 16 multipliers (sections 6.1 and 11.1),
  clock periods and stopped clocks (interface, section 8.1) and `scan_en`,
  which is not timed (interface, section 2.2);
- the databases of the sequencer and the top at A0 and B0 (S12, T30, S13,
  T31); the lane's are unchanged.

No hand-off was written for these databases, and no release run in a
fresh clone was made of them.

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
