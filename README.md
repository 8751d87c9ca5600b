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

The picture shows the routed top (run T14 of `runs/README.rst`) without
its wires: the four lanes in rows, the sequencer in the centre of the middle
row and the register block region east of it. `doc/layout_lane.png` shows
the lane's eight macros in their two columns.

## Status

The design is **not signed off**. The lane and the sequencer are routed
with no router violations and each has a whole sign-off run on record; the
top is routed with no router violations, but no whole sign-off run of it
is on record. The RTL is frozen at commit
`eee27c4`, with the outline below (specification, section 12).

The table below gives the targets of the specification against what was
measured, and whether each is closed or open. Each figure names its run and
commit; `runs/README.rst` lists every run. The runs are L24 (lane, flow of
commit `3bb5172`), S6 (sequencer, flow of `6907a49`) and T14 (top, flow of
`6c7efcf`), all on the RTL of `eee27c4`. The bench figures come from the
sign-off runs of those commits, and the checks across levels (flat timing,
cross-level figures, scan and reset simulations, equivalence) were run on
L24, S6 and T14 at commit `d3d19e7`.

| Target | Required | Measured | State | Run, commit |
|---|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | lane setup +13.2 ps, hold +5.8 ps; sequencer setup +21.5 ps, hold +12.2 ps (sign-off, extracted); top setup +22.7 ps, hold +13.7 ps (sign-off `slack` alone); all levels flat setup +7.1 ps, hold +10.1 ps | closed | L24 `3bb5172`, S6 `07eebda`, T14 `6c7efcf`, flat `d3d19e7` |
| Placed setup within 5% | WNS -43 ps or better | lane -2.7 ps, sequencer +23.6 ps, top +41.9 ps | closed | L24 `3bb5172`, S6 `6907a49`, T14 `6c7efcf` |
| Router violations | 0 | lane 0, sequencer 0, top 0 | closed | L24, S6, T14 |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | closed | bench `+test=workload`, `07eebda` |
| Load to store | at most 12 cycles | 10 cycles at the pins | closed | bench `+test=chain`, `07eebda` |
| Chaining bound | at most 8 cycles | 8 cycles, compare to masked consumer at the pins | closed | bench `+test=chain`, `07eebda` |
| Cells | about 320,000 placed | 4 x 86,587 lane, 22,063 sequencer, 16,779 top, 385,190 in all (routed) | measured | L24, S6, T14 |
| SLVT share | at most 35% of cells | lane 9.2%, sequencer 10.1%, top 1.9%, all 8.9% | closed | `make check-levels`, `d3d19e7` |
| Outline | 1.5 : 1 | 408.240 x 272.160 um (1.5000) | closed | `flow/outline.mk`, `465f5c0` |
| Utilization at start | lane 62%, sequencer 66% | lane 62.2%, sequencer 65.8% | closed | floorplan check, `465f5c0` |
| Channels | at most 12 um | 10.8 um | closed | `make check-levels`, `d3d19e7` |
| Max transition | 100 ps data, 60 ps clock | lane sign-off: one clock-buffer input behind a clock gate at 101.8 ps; flat over all levels: data 97.7 ps, clock 91.4 ps at that pin | **open** | L24 `3bb5172`; `make check-levels`, `d3d19e7` |
| Static IR drop | 1% per partition, 2% top | lane 1.24%; sequencer 0.42%; top not measured | **open** | L24 `3bb5172`, S6 `07eebda` |
| Bench | every run passes | 11 of 11 runs pass | closed | `--only lock,design,bench`, `2336907` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | closed | sign-off `coverage`, L24, S6 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30; lane 28 of 30; sequencer 29 of 30, 17 of 20 in control | closed | `--only mutants`, `2336907`; L24 `3bb5172` |
| Equivalence | routed netlist equal to RTL | proved at every level | closed | `make equiv`, `d3d19e7` |
| Scan | every chain shifts | every chain at every level on the routed netlists; no control output unknown after reset | closed | `make sims`, `d3d19e7` |
| Sign-off | SIGNOFF PASS at every level | lane FAIL (ir, electrical, and structure, since mended by a listed unread input); sequencer FAIL (bench, run while the bench was being edited; it passes at `2336907`); top: no whole run on record | **open** | L24 `3bb5172`, S6 `07eebda` |

What is open is listed, with its figure and cause, in `signoff/pending`.
The main open items are:

- the lane's static drop (1.24% against 1%) and one clock-buffer slew of
  101.8 ps: both need a denser M5 grid over the bank columns or an ECO on
  the routed lane, and any change of the lane's floorplan redraws its
  placement (`runs/lane_route.rst`);
- a whole sign-off run of the top, including its static drop, routing and DRC
  checks, none of which sign-off has judged yet;
- the B0 stepping ECO has not been started.

Weaknesses that are known and not yet mended:

- the lane's placement changes widely with small changes of its inputs (a
  16 nm move of four macros took the placed slack from -2.7 to -85.3 ps), so
  its result is reproducible but fragile;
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

`build/` holds every result and is never committed.
