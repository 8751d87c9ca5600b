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

The picture shows the routed top without its wires (run T20 of
`runs/README.rst`; run T18 of release 1.0 draws the same picture at this
size): the four lanes in rows, the sequencer in the centre of the middle
row and the register block region east of it. `doc/layout_lane.png` shows
the routed lane (run L27) with its eight macros in their two columns.

## Status

Release 1.1 is commit `a01220b`. Its figures come from release run R2
(`runs/release.rst`): one `make signoff` in a fresh clone of commit
`a01220b`, with an empty build folder, which rebuilt every level of A0 from
the RTL and of B0 by the ECO on copies of the routed A0 databases, ran the
whole sign-off of each level of both revisions with `--record`, and then
the project's own checks of both revisions. The databases it built are the
same to the byte as those of the runs L27, S6 and T20 (A0) and L28, S7 and
T21 (B0) of `runs/README.rst`. The commits after `a01220b` change documents,
records and the open items' text, and make `make signoff` run the two tops'
sign-off one after the other by default; no design, constraint or layout
file.

Signed off (SIGNOFF PASS in R2): the lane and the sequencer, at A0 and at
B0.

Not signed off: the top, at A0 and at B0. The B0 top's whole run gives SIGNOFF OPEN (29 checks passed): every check passes but the static drop check, which is open on items listed with a reason that starts with `tool:`. The A0 top's run beside it was killed by the kernel for want of memory; it was run again by its own target in the same clone and gives SIGNOFF OPEN (28 checks passed) on the same `tool:` rows alone. The drop check draws
each partition's whole current at one node in the partition's middle
(6.20% on VDD and 6.41% on VSS there, against 2%). The project's drop
check (`make check-ir`) stands in for it: it solves the top's grid fed at
the bumps with each partition's current drawn along its M6 supply pins, and
reads 1.585% (VDD) and 1.301% (VSS) on the top, and 2.280% and 1.996% with a lane's own drop, within 2% and 3%.

Release 1.1 closes the top's hold-cell target of the B0 stepping: the
top's hold cells of A0 and B0 together take 3.84% of its cell area
against 7%, where release 1.0 had 25.3%. The top's clock plan (floorplan
document, section 8) clocks the west pin registers about 57 ps (slow) and
36 ps (fast) ahead of the mean arrival, so that the west inputs' hold
budget, which gets no clock reconvergence credit, is met by the clock
rather than by delay cells on 615 bits; these registers are listed in the
top's sign-off settings as clocked apart for pin timing, with the reason.
The record is `runs/top_hold.rst`.

The RTL is frozen at commit `eee27c4`, with the outline below
(specification, section 12).

The table below gives the targets of the specification against what R2
measured at A0 and at B0, and whether each is closed or open. Figures of
the sign-off command come from the R2 run of the level named; the project's
own checks (`make check-levels`, `flat-timing`, `sims`, `equiv`,
`check-ir`, `check-eco` and their B0 twins) ran in R2 too. Placed figures
come from the placement that R2 rebuilt, the same as L24's (lane), S6's and
T18's (the top keeps T18's placement). The continuous integration run of
`.ci/run` passed on a clean clone of `a01220b` in 39.1 minutes, with an
empty `HOME`.

| Target | Required | A0 (R2, `a01220b`) | B0 (R2, `a01220b`) | State |
|---|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | setup: lane +7.3 ps, sequencer +21.5 ps, top +28.9 ps; flat over the levels +1.6 ps | setup: lane +5.9 ps, sequencer +21.1 ps, top +28.9 ps; flat +0.5 ps | closed |
| Hold | hold uncertainty 5 ps (A0), 10 ps (B0) | lane +10.1 ps, sequencer +12.2 ps, top +6.0 ps; flat +7.6 ps | lane +5.1 ps, sequencer +7.2 ps, top +0.9 ps; flat +2.5 ps | closed |
| Max transition | data 100 ps (A0), 80 ps (B0); clock 60 ps | sign-off: lane 97.4, sequencer 76.6, top 92.9 ps; flat data 98.1 ps, clock 56.9 ps | sign-off: lane 75.7, sequencer 73.3, top 74.3 ps; flat data 78.3 ps, clock 58.1 ps | closed |
| Placed setup within 5% | WNS -43 ps or better | lane -2.7 ps, sequencer +23.6 ps, top +41.3 ps | (placement of A0) | closed |
| Router violations | 0 | lane 0, sequencer 0, top 0 | lane 0, sequencer 0, top 0 | closed |
| Cells | about 320,000 placed | 4 x 81,236 lane, 22,063 sequencer, 11,463 top, 358,470 in all | 4 x 81,480, 22,065, 11,526 top, 359,511 in all | measured |
| Cells changed by B0 | at most 4% a level | -- | lane 0.618%, sequencer 0.009%, top 1.07% | closed |
| Hold-cell area (B0) | under 7% of a level's cell area | top 3.85% | lane 1.75%, sequencer 0.67%, top 3.84% (A0's and B0's together) | closed |
| SLVT share | at most 35% of cells | lane 8.0%, sequencer 10.1%, top 4.0%, all 8.0% | lane 8.0%, sequencer 10.1%, top 4.1%, all 8.0% | closed |
| Outline | 1.5 : 1 | 408.240 x 272.160 um, in the locked limits | unchanged (frozen) | closed |
| Utilization at start | lane 62%, sequencer 66% | lane 61.8%, sequencer 65.7% | (placement of A0) | closed |
| Channels | at most 12 um | 10.8 um | 10.8 um | closed |
| Port registers near the mean | within 5% of the period (42.55 ps) | east, broadcast, reduction, control and partitions within it; the 615 west input registers 54 to 65 ps (slow) before it, listed as clocked apart for pin timing | the same tree | closed (west listed) |
| Static IR drop | 1% a partition, 2% top, 3% a rail | lane 0.695%, sequencer 0.417%; top, project's check: 1.585% (VDD), 1.301% (VSS), 2.280% and 1.996% with a lane's own; sign-off's check 6.20% and 6.41% at the lanes' one node | lane 0.695%, sequencer 0.417%; top, sign-off's check 6.20% and 6.41% at the lanes' one node; the project's drop check was run on A0 only (B0 keeps A0's grid, bumps and outlines) | **open** (top: sign-off's items listed as `tool:`) |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | RTL unchanged | closed |
| Load to store | at most 12 cycles | 10 cycles at the pins | RTL unchanged | closed |
| Chaining bound | at most 8 cycles | 8 cycles, compare to masked consumer | RTL unchanged | closed |
| Bench | every run passes | top 15 of 15, lane and sequencer every item | the same bench, at every B0 level | closed |
| Coverage | 90% of lines and branches | 100% and 100% at every level | 100% and 100% | closed |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 18 of 20; lane 28 of 30, 17 of 20; sequencer 29 of 30, 17 of 20 | the same | closed |
| Equivalence | routed netlist equal to RTL (B0: to A0) | sign-off at every level; the project's two-step check at every level | sign-off against the A0 netlist at every level (frozen logic); the project's check of each B0 netlist against the RTL | closed |
| Scan | every chain shifts | all 40 chains through every level; no control output unknown after reset | the same on the B0 netlists | closed |
| DRC | the kit's deck finds nothing | lane 0, sequencer 0, top 0 on the windows that sign-off samples (230 of 1,148 of the top's windows) | the same | closed on the sampled windows |
| Routing rules | no marker of the routing check | lane, sequencer and top pass | lane, sequencer and top pass | closed |
| Sign-off | SIGNOFF PASS at every level | lane PASS, sequencer PASS, top OPEN (drop check only) | lane PASS, sequencer PASS, top OPEN (drop check only) | **open** (top) |

What is open is listed, with its figure and cause, in `signoff/pending`:

- the top's drop check at A0 and at B0, which draws each partition's whole
  current at one node in its middle; the rows quote the lines of its
  voltage files that show the one node each, and the project's drop check
  stands in for it;
- the lane's placed setup of -2.7 ps, within the target, which `make
  check-slack` lists.

Weaknesses that are known and not mended:

- the tree builder reaches the latencies of the top's clock plan only in
  part and not smoothly (asked -50 to -100 ps, the west registers came at
  -23 to -67 ps against the mean in trials), so the plan's settings hold for
  this placement and would need to be checked again after any change to it;
- the top's west registers lie beyond sign-off's window for registers on
  port paths, by design and listed; the east registers are 16 ps (slow)
  after the mean, where the plan would have them nearer it;
- flat timing takes the port budgets from the mean of every register, the
  lanes' included, which sits about 30 ps after the top flops; the top's
  repairs keep 25 ps of setup in hand for it, and sign-off read the top's
  hold about 2 ps below the flow, for which hold is repaired to 8 ps;
- in one trial the top's setup repair took away the buffer on the port
  `op_valid`, which sign-off's electrical check refused; the flow does not
  guard the port buffers, and T20 has one at every port;
- the lane's placement changes widely with small changes of its inputs (a
  16 nm move of four macros took the placed slack from -2.7 to -85.3 ps), so
  the fixes of L27 act after placement, and its result is reproducible but
  fragile;
- flat setup across the levels, at the slow corner, is +1.6 ps at A0 and
  +0.5 ps at B0, on a path inside the lane: it is met with almost no room;
- sign-off's drc runs the deck on a sample of the top's windows, so the
  rest of the merged GDS is unchecked by it;
- the project's drop check spreads each partition's current evenly along
  its supply pins rather than where the partition draws it, and takes M8 and
  M9 at M7's resistance, which the platform leaves unset;
- three mutants survive the top-level bench and are argued unobservable at
  the ports (`doc/design_review.rst`), not proved so;
- `make signoff` runs the two tops' sign-off side by side, which takes up
  to 42 GB (`SIGNOFF_TOP_SLOTS = 1` runs them one after the other);
- the sequencer's compute and memory walkers, and the lane's ALU and load
  pipelines, repeat some of each other's code; the copy of the final
  database's files stands three times in the layout makefiles.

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
| `tests/` | unit benches (`tests/unit/`), scan and reset harnesses, test inputs (`tests/cases/`) |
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
| `make ci` | the test command: model tests, sign-off of the sources, bench and mutants, synthesis and early sign-off of every level, the flow of every level to its final database with the floorplan, slack and router checks, equivalence, scan and reset simulations, flat timing and the cross-level figures |
| `make test` | `signoff run signoff/vector_unit.toml --only lock,design,bench,mutants` |
| `make signoff` | from a clean checkout: every level built to GDS at A0, the B0 ECO on copies of the routed databases, the whole sign-off of each level of both revisions (recorded in `runs/signoff.csv`), and the project's own checks of both revisions |
| `make handoff HANDOFF_RUN=NAME` | GDS, LEF, Liberty and SPEF of every corner, netlist and constraints by mode of every level of A0 and B0 in `build/handoff`, with `manifest.tsv` naming the run and commit |
| `make synth-vlane`, `synth-vseq`, `synth-top` | synthesis of one level into `build/LEVEL/synth.v` |
| `make -f flow/flow.mk final-LEVEL` | one level from its netlist to its final database |
| `make b0-top` | the B0 ECO of the partitions and then of the top, on copies of their A0 databases |
| `make signoff-LEVEL`, `signoff-LEVEL_b0` | the whole sign-off of one level and revision |
| `make check-ir` | the project's drop check of the top, fed at the bumps, after the sign-off runs of every level |
| `make check-eco`, `equiv-b0`, `sims-b0`, `flat-timing-b0`, `check-levels-b0` | the project's own checks of B0: hold-buffer area and SLVT share, equivalence, scan and reset simulations, flat timing and cross-level figures with B0's targets |

`build/` holds every result and is never committed.
