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

The picture shows the routed top (run T18 of `runs/README.rst`, drawn at
commit `04a6f97`) without
its wires: the four lanes in rows, the sequencer in the centre of the middle
row and the register block region east of it. `doc/layout_lane.png` shows
the routed lane (run L27) with its eight macros in their two columns.

## Status

The lane and the sequencer are **signed off**: the whole sign-off command
gives SIGNOFF PASS on the routed lane of run L27 (commit `4bb8ae2`) and the
routed sequencer of run S6 (commit `046321e`), both rebuilt from a clean
build folder. The top is **not signed off**. Its whole run on T18 (commit
`b6b1fba`, 102 minutes) gives SIGNOFF OPEN: 28 checks pass, among them
slack, clocks, electrical, LVS, equivalence, gate-level simulation, bench,
coverage, mutants, drc, routing and levels, and the drop check is open on
items listed with a reason that starts with `tool:`. That check draws each
partition's whole current at one node in the partition's middle (6.20% on
VDD and 6.42% on VSS there). The project's drop check (`make check-ir`)
stands in for it: it solves the top's grid fed at the bumps with each
partition's current drawn along its M6 supply pins, and reads 1.596% on the
top and 2.291% with a lane's own drop, within 2% and 3%.

The B0 stepping ECO (10 ps hold uncertainty, 80 ps data transition) is
done for every level: the lane's B0 run L28 and the sequencer's S7 give
SIGNOFF PASS, and the top's B0 run T19 (0.81% of its cells changed, setup
+41.2 ps, hold +5.7 ps at 10 ps, worst data transition 75.6 ps in
sign-off's timing and electrical checks) is described in
`runs/b0_eco.rst`. The top's whole B0 run (`signoff run
signoff/vector_unit_b0.toml --record`, files of commit `8d26422`, 113
minutes) gives SIGNOFF OPEN: 29 checks pass, frozen, routing, drc, levels
(judging the B0 partitions) and goals among them, and the drop check is
open on the same `tool:` cause as A0's. The top's
hold buffers, which A0 placed, take 25.3% of its cell area against the
7% target. The hand-off views of B0 are not done. The RTL is frozen at commit `eee27c4`,
with the outline below (specification, section 12).

The table below gives the targets of the specification against what was
measured, and whether each is closed or open. Each figure names its run and
commit; `runs/README.rst` lists every run. L27 and S6 are the lane and the
sequencer on the flow of commit `cd6ca62`, rebuilt the same at `046321e`;
T18 is the top over their routed views, with the flow of `d1be34e`, all on
the RTL of `eee27c4`. The checks across levels (flat timing, cross-level
figures, scan and reset simulations) and equivalence were run on L27, S6
and T18 at commit `b6b1fba`. The continuous integration run of `.ci/run`
passed on a clean clone of `04a6f97` in 35 minutes (and of `0dc0611` in 32),
with an empty `HOME`, and its top came out the same as T18's to the byte in
its DEF.

| Target | Required | Measured | State | Run, commit |
|---|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | sign-off, extracted: lane setup +7.3 ps, hold +10.1 ps; sequencer setup +21.5 ps, hold +12.2 ps; top setup +41.2 ps, hold +10.7 ps; all levels flat setup +1.6 ps, hold +10.1 ps | closed | L27 `4bb8ae2`, S6 `046321e`, T18 `b6b1fba`; flat `b6b1fba` |
| Placed setup within 5% | WNS -43 ps or better | lane -2.7 ps (L24's placement, kept by L27), sequencer +23.6 ps, top +41.3 ps | closed | L24 `3bb5172`, S6 `6907a49`, T18 `d1be34e` |
| Router violations | 0 | lane 0, sequencer 0, top 0 | closed | L27 `cd6ca62`, S6 `6907a49`, T18 `d1be34e` |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | closed | bench `+test=workload`, sign-off of S6 `046321e`, L27 `4bb8ae2`, T18 `b6b1fba` |
| Load to store | at most 12 cycles | 10 cycles at the pins | closed | bench `+test=chain`, sign-off of S6 `046321e`, L27 `4bb8ae2`, T18 `b6b1fba` |
| Chaining bound | at most 8 cycles | 8 cycles, compare to masked consumer at the pins | closed | bench `+test=chain`, sign-off of S6 `046321e`, L27 `4bb8ae2`, T18 `b6b1fba` |
| Cells | about 320,000 placed | 4 x 81,236 lane, 22,063 sequencer, 16,126 top, 363,133 in all (routed) | measured | L27 `cd6ca62`, S6 `6907a49`, T18 `d1be34e` |
| SLVT share | at most 35% of cells | lane 8.0%, sequencer 10.1%, top 1.8%, all 7.9% | closed | `make check-levels`, `b6b1fba` |
| Outline | 1.5 : 1 | 408.240 x 272.160 um (1.5000), in the locked limits | closed | `flow/outline.mk`, `465f5c0`; sign-off `goals` of T18 `b6b1fba` |
| Utilization at start | lane 62%, sequencer 66% | lane 61.8%, sequencer 65.7% | closed | `make check-levels`, `b6b1fba` |
| Channels | at most 12 um | 10.8 um | closed | `make check-levels`, `b6b1fba` |
| Max transition | 100 ps data, 60 ps clock | flat over all levels at the slow corner: data 98.1 ps, clock 56.9 ps; lane sign-off 97.4 ps | closed | `make check-levels`, `b6b1fba`; L27 `4bb8ae2` |
| Static IR drop | 1% per partition, 2% top, 3% a rail | lane 0.695%, sequencer 0.417%; top fed at the bumps, the project's drop check: 1.596% (VDD), 1.302% (VSS), and 2.291% and 1.997% with a lane's own; sign-off's drop check 6.20% and 6.42% at the lanes' one current node | **open** (sign-off item listed as `tool:`) | L27 `4bb8ae2`, S6 `046321e`; T18 `b6b1fba`, `make check-ir` on T18 at `827c36f` |
| Bench | every run passes | every bench item passes (top 15 of 15, sequencer 14 of 14) | closed | sign-off of T18 `b6b1fba`, S6 `046321e` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | closed | sign-off `coverage` of L27 `4bb8ae2`, S6 `046321e`, T18 `b6b1fba` |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 18 of 20; lane 28 of 30, 17 of 20; sequencer 29 of 30, 17 of 20 | closed | sign-off of T18 `b6b1fba`, L27 `4bb8ae2`, S6 `046321e` |
| Equivalence | routed netlist equal to RTL | proved at every level by sign-off; the project's own check proves it in two steps (clock gate copies folded, then the copies) | closed | sign-off of L27 `4bb8ae2`, S6 `046321e`, T18 `b6b1fba`; `make equiv` on T18, `b6b1fba` |
| Scan | every chain shifts | every chain at every level on the routed netlists; no control output unknown after reset | closed | `make sims`, `b6b1fba` |
| DRC | the kit's deck finds nothing | lane 0, sequencer 0, top 0 on the windows that sign-off samples (230 of the top's 1,148) | closed on the sampled windows | L27 `4bb8ae2`, S6 `046321e`, T18 `b6b1fba` |
| Routing rules | no marker of the routing check | lane, sequencer and top pass | closed | L27 `4bb8ae2`, S6 `046321e`, T18 `b6b1fba` |
| Sign-off | SIGNOFF PASS at every level | lane PASS, sequencer PASS, top OPEN (drop check's `tool:` items) | **open** | L27 `4bb8ae2`, S6 `046321e`, T18 `b6b1fba` |
| B0 stepping | 10 ps hold uncertainty, 80 ps data transition, at most 4% of cells changed, hold buffers under 7% of cell area | lane: setup +5.9 ps, hold +5.1 ps, transition 75.7 ps, 0.62% changed; sequencer: +21.1 ps, +7.2 ps, 73.3 ps, 0.009%; top: +41.2 ps, +5.7 ps, 75.6 ps, 0.81%; hold buffers lane 1.75%, sequencer 0.67%, top 25.3% | **open** (top's hold-buffer area; top's drop check `tool:` items) | L28, S7 `a9d534f`; T19 `8d26422` |

What is open is listed, with its figure and cause, in `signoff/pending`:

- the top's drop check, which draws each partition's whole current at one
  node in its middle (6.20% on VDD and 6.42% on VSS at the lanes' nodes,
  and 2.53% and 3.33% at the top's cells that this sink pulls down); the
  rows quote the lines of its voltage files that show the one node each,
  and the project's drop check stands in for it;
- the lane's placed setup of -2.7 ps, within the target, which
  `make check-slack` lists;
- the same drop check's `tool:` items on the B0 top (T19);
- the top's hold buffers, 5,932 cells and 25.3% of its cell area, all left
  by A0's repairs, against the B0 target of 7%; removing them would need a
  change of the clock tree, which B0 keeps frozen.

Not done yet: the project's own scan simulations and equivalence check on
the B0 netlists, and the hand-off views of B0 (`make handoff` copies A0's).
Flat timing of the three B0 levels was run by hand (setup +0.5 ps, hold
+5.1 ps, both inside the lane).

Weaknesses that are known and not yet mended:

- the lane's placement changes widely with small changes of its inputs (a
  16 nm move of four macros took the placed slack from -2.7 to -85.3 ps), so
  the fixes of L27 act after placement, and its result is reproducible but
  fragile;
- flat setup across the levels, at the slow corner, is +1.6 ps, on a path
  inside the lane: little margin is left, and the lane's B0 setup is +0.5 ps
  in the flow's report (+5.9 ps at sign-off);
- sign-off's drc runs the deck on 230 of the top's 1,148 windows, so the
  rest of the merged GDS is unchecked by it;
- the project's drop check spreads each partition's current evenly along
  its supply pins rather than where the partition draws it, and takes M8 and
  M9 at M7's resistance, which the platform leaves unset;
- three mutants survive the top-level bench and are argued unobservable at
  the ports (`doc/design_review.rst`), not proved so;
- the sequencer's compute and memory walkers, and the lane's ALU and load
  pipelines, repeat some of each other's code.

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off at each level, and the project's own checks |
| `make handoff` | GDS, netlist, SPEF and constraints of every level, and the partitions' LEF and Liberty views, in `build/handoff` |
| `make synth-vlane`, `synth-vseq`, `synth-top` | synthesis of one level into `build/LEVEL/synth.v` |
| `make -f flow/flow.mk final-LEVEL` | one level from its netlist to its final database |
| `make check-ir` | the project's drop check of the top, fed at the bumps, after the sign-off runs of every level |
| `make b0`, `make signoff-b0-vlane`, `signoff-b0-vseq`, `make check-eco` | the B0 ECO of the partitions on copies of their A0 databases, their sign-off, and their hold-buffer area and SLVT share |

`build/` holds every result and is never committed.
