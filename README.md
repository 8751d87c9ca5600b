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

The picture shows the routed top (run T16 of `runs/README.rst`) without
its wires: the four lanes in rows, the sequencer in the centre of the middle
row and the register block region east of it. `doc/layout_lane.png` shows
the routed lane (run L27) with its eight macros in their two columns.

## Status

The lane and the sequencer are **signed off**: the whole sign-off command
gives SIGNOFF PASS on the routed lane of run L27 and the routed sequencer
of run S6. The top is **not signed off**. Its whole run on T16 (commit
`2418e9c`) passed 23 checks, among them slack, clocks, electrical, LVS,
equivalence, gate-level simulation and bench, and of the checks that ended
failed only the drop check, which draws each lane's current at one node (listed with a
reason that starts with `tool:`, and checked by the project's own drop
check instead); it was stopped before its routing, drc, levels and mutants
checks had ended, because the routing check alone runs for about three
hours in single-thread strips. The levels and drc checks then passed in
runs of their own on the same database, drc on the 230 windows that
sign-off samples. The routing check's own
reading of the whole die, run by hand in strips, leaves 53 markers: 49 lie
inside a net's own wire, where the checker reads the net's vias without
the wire between them, and 4 on M3 in the channel east of the lanes may be
real (two corner spacings 18 nm against 20, two end-of-line keep-outs) and
are not repaired. The RTL is frozen at commit `eee27c4`, with the outline
below (specification, section 12).

The table below gives the targets of the specification against what was
measured, and whether each is closed or open. Each figure names its run and
commit; `runs/README.rst` lists every run. The runs are L27 (lane, flow of
commit `cd6ca62`, on L24's placement), S6 (sequencer; rebuilt the same by
the flow of `cd6ca62`) and T16 (top, flow of `0fe09fd`, over L27's and
S6's routed databases with the views of `0fe09fd`), all on the RTL of
`eee27c4`. The passing sign-off runs of L27 and S6 were made on commit
`bae0295` with the open items of `99dd3c2`, the run of T16 on `2418e9c`.
The checks across levels (flat timing, cross-level figures, scan and reset
simulations) and equivalence were run on L27, S6 and T16 at commit
`0fe09fd`, and the continuous integration run of `.ci/run` passed on a clean clone of
`4e50a3c` (76 minutes), whose top came out the same as T16's.

| Target | Required | Measured | State | Run, commit |
|---|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | sign-off, extracted: lane setup +7.3 ps, hold +10.1 ps; sequencer setup +21.5 ps, hold +12.2 ps; top setup +24.4 ps, hold +10.1 ps; all levels flat setup +1.6 ps, hold +10.1 ps | closed | L27, S6 `bae0295`; T16 `2418e9c`; flat `0fe09fd` |
| Placed setup within 5% | WNS -43 ps or better | lane -2.7 ps (L24's placement, kept by L27), sequencer +23.6 ps, top +5.9 ps (T16, a register-port crossing path under its maximum delay; +54.1 ps for T15) | closed | L24 `3bb5172`, S6 `6907a49`, T16 `0fe09fd` (measured in the CI clone of `4e50a3c`, which rebuilds T16), T15 `cd6ca62` |
| Router violations | 0 | lane 0, sequencer 0, top 0 | closed | L27 `cd6ca62`, S6 `6907a49`, T16 `0fe09fd` |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | closed | bench `+test=workload`, sign-off of S6 and L27, `bae0295` |
| Load to store | at most 12 cycles | 10 cycles at the pins | closed | bench `+test=chain`, sign-off of S6 and L27, `bae0295` |
| Chaining bound | at most 8 cycles | 8 cycles, compare to masked consumer at the pins | closed | bench `+test=chain`, sign-off of S6 and L27, `bae0295` |
| Cells | about 320,000 placed | 4 x 81,236 lane, 22,063 sequencer, 16,123 top, 363,130 in all (routed) | measured | L27 `cd6ca62`, S6 `6907a49`, T16 `0fe09fd` |
| SLVT share | at most 35% of cells | lane 8.0%, sequencer 10.1%, top 1.4%, all 7.8% | closed | `make check-levels`, `0fe09fd` |
| Outline | 1.5 : 1 | 408.240 x 272.160 um (1.5000) | closed | `flow/outline.mk`, `465f5c0` |
| Utilization at start | lane 62%, sequencer 66% | lane 61.8%, sequencer 65.7% | closed | `make check-levels`, `0fe09fd` |
| Channels | at most 12 um | 10.8 um | closed | `make check-levels`, `0fe09fd` |
| Max transition | 100 ps data, 60 ps clock | flat over all levels at the slow corner: data 98.1 ps, clock 56.9 ps; lane sign-off 97.4 ps | closed | `make check-levels`, `0fe09fd`; L27 |
| Static IR drop | 1% per partition, 2% top | lane 0.695%, sequencer 0.42%; top, fed at the bumps: sign-off 6.2% at each lane's one current node; the project's drop check, with the lanes' current along their pins, 1.408% (VDD), 1.189% (VSS), and 2.103% with a lane's own | **open** (sign-off item listed as `tool:`) | L27, S6 `bae0295`; T16 `2418e9c` |
| Bench | every run passes | every bench item passes (top 15 of 15, sequencer 14 of 14) | closed | sign-off of T16 `2418e9c`, S6 `bae0295` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | closed | sign-off `coverage` of L27, S6 `bae0295`; T16 `2418e9c` |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 18 of 20; lane 28 of 30, 17 of 20; sequencer 29 of 30, 17 of 20 | closed | sign-off of T15 `cd6ca62` (not rerun on T16; the RTL and bench are the same); L27, S6 `bae0295` |
| Equivalence | routed netlist equal to RTL | proved at every level by sign-off; the project's own check proves it in two steps (clock gate copies folded, then the copies) | closed | sign-off of L27, S6 `bae0295`, T16 `2418e9c`; `make equiv` on T16, `0fe09fd` |
| Scan | every chain shifts | every chain at every level on the routed netlists; no control output unknown after reset | closed | `make sims`, `0fe09fd` |
| DRC | the kit's deck finds nothing | lane 0, sequencer 0; top passes alone on 230 of the die's 1,148 windows, as sign-off samples them (T15 failed its own sample on three via pairs); a cut-spacing probe of the whole merged GDS finds no V4 or V5 pair under 33 nm | closed on the sampled windows | L27, S6 `bae0295`; T16 `2418e9c` |
| Routing rules | no marker of the routing check | lane and sequencer pass; top: 53 markers of the checker's own reading (run by hand); 49 inside the nets' own wires, where the checker reads two vias without the wire between them; 4 on M3 east of the lanes that may be real and are not repaired; the layout tool's check 0 | **open** | L27, S6 `bae0295`; T16, strips run by hand at `2418e9c` |
| Sign-off | SIGNOFF PASS at every level | lane PASS, sequencer PASS; top: whole run stopped with 23 checks passed and ir failed (listed); levels and drc passed alone | **open** | L27, S6 `bae0295`; T16 `2418e9c` |

What is open is listed, with its figure and cause, in `signoff/pending`:

- the top's routing check: its checker's own reading of T16's whole die
  leaves 53 markers; 49 lie inside the marked net's own wire as the DEF
  draws it, where the checker reads two of the net's vias on one track
  without the wire between them, and the layout tool's check finds none;
  4 on M3 in the channel east of lanes 1 and 2 may be
  real by the technology LEF's rules (two corner spacings of 18 nm against
  20, two end-of-line keep-outs) and are not repaired; the sign-off routing
  check itself has not ended on T16;
- the top's drop check, which draws each lane's 97.7 mW at one node in the
  lane's middle (6.2% on VDD and 6.4% on VSS there, fed at the bumps); the
  project's drop check (`make check-ir`) stands in, with the grid fed at the
  same bump points and each partition's current drawn along its supply pins,
  and gives 1.408% on the top and 2.103% with a lane's own drop, since the
  M8 and M9 mesh was drawn at half its former pitch;
- the top's whole sign-off run on T16 was stopped before its routing, drc,
  levels and mutants checks ended; levels and drc were run alone on the
  same database, and mutants were last run on T15 (same RTL and bench);
- the B0 stepping ECO has not been started.

Weaknesses that are known and not yet mended:

- the lane's placement changes widely with small changes of its inputs (a
  16 nm move of four macros took the placed slack from -2.7 to -85.3 ps), so
  the fixes of L27 act after placement, and its result is reproducible but
  fragile;
- flat setup across the levels, at the slow corner, is +1.6 ps, against
  +7.3 ps for the lane and +28.2 ps for the top alone at sign-off: little
  margin is left;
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
