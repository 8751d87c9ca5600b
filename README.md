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

![Top level after placement](doc/layout_top.png)

The picture shows the top after placement (run T8 of `runs/README.rst`),
with the four lanes in rows, the sequencer in the centre of the middle row
and the power grid over them.

## Status

The RTL, the testbench, the constraints and every level up to placement
exist at full size. No level has a clock tree or routing yet, so no level is
signed off, and every timing figure below is a placement estimate. The
design is not signed off.

The table below gives the targets of the specification against what was
measured. Each figure names its run; the runs are those of commit
`0ba6218` (RTL, constraints and flow) unless stated.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 851 ps, SS 0.63 V 100 C, 5% OCV | placed WNS: lane -89.3 ps, sequencer +24.0 ps, top -181.5 ps | L6, S5, T8 (placement, estimate) |
| Placed setup within 5% | WNS -43 ps or better | met by the sequencer only (open for lane and top) | L6, S5, T8 |
| MAC issue rate | at most 1.05 cycles per active group | 1.0229 (`lane_mults` 16), 1,482 MAC groups | bench `+test=workload`, `aa769d6` |
| Load to store | at most 12 cycles | 10 cycles at the pins | bench `+test=chain`, `aa769d6` |
| Chaining bound | at most 8 cycles | 8 cycles, compare to masked consumer at the pins | bench `+test=chain`, `aa769d6` |
| Cells | about 320,000 placed | 366,701 placed (4 x 82,294 lane, 22,514 sequencer, 15,011 top); 235,385 synthesized | L6, S5, T8 |
| SLVT share | at most 35% of cells | lane 8.5%, sequencer 13.0%, top 2.9% of placed cells | L6, S5, T8 |
| Outline | 1.5 : 1 | 411.696 x 274.320 um (1.5008) | `flow/outline.mk`, L6, S5, T8 |
| Utilization at start | lane 62%, sequencer 66% | lane 61.0%, sequencer 66.0% | floorplan check, L6, S5 |
| Channels | at most 12 um | 10.8 um | floorplan check on L6, S5, T8 |
| Max transition, IR drop, hold | 100/60 ps, 3% (2% top, 1% partition), hold at FF | not measured yet (no clock tree or routing) | |
| Bench | every run passes | 11 of 11 runs pass | `--only lock,design,bench`, `aa769d6` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 in control | `--only mutants`, `aa769d6` |
| Equivalence | placed netlist equal to RTL | proved at every level | `make equiv` on L6, S5, T8 |
| Sign-off | SIGNOFF PASS at every level | not run whole (open); `--only lock,design,bench,mutants` and `--early` pass | CI steps on `f900519` and `aa769d6` |

What is open is listed, with its figure and cause, in `signoff/pending`.
The main open items are:

- placed setup of the lane and the top (see `runs/`);
- the lane's horizontal routing room: a trial global route of the placed
  lane overflows on M2, M4 and M6 (`runs/lane_place.rst`);
- clock trees, routing, GDS, the whole sign-off run, the B0 ECO.

Weaknesses that are known and not yet mended:

- four mutants survive the bench (26 of 30 are caught, the bar is 26): the
  interlock's older-writer term stuck at 1, which only blocks more often; a
  16-bit mask summary inverted in the one cycle of its return; one bit of
  the interlock's remaining-group test; and a bank read enable stuck on,
  which is believed to be invisible at the ports but is not proved so;
- the sequencer's compute and memory walkers, and the lane's ALU and load
  pipelines, repeat some of each other's code;
- the lane's MAC stages are bound by the fan-out of operand and product
  bits, and a rework (radix-4 recoding, or products held in carry-save form)
  has not been made.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench; `tb/models/` simulation models of the macro and clock-gate cells |
| `model/` | Python reference model and its tests |
| `tests/` | unit benches of each partition (`tests/unit/`), test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level, functional and shift modes |
| `flow/` | floorplan generation, layout settings and hooks of each level |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design files |
| `scripts/` | project checks (floorplan, placed slack) |
| `runs/` | table of runs and records of the runs that decided something |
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
| `make ci` | the test command: model tests, sign-off of the sources and bench, synthesis and early sign-off of every level, placement of every level with the floorplan and slack checks |
| `make test` | `signoff run signoff/vector_unit.toml --only lock,design,bench,mutants` |
| `make synth-vlane`, `synth-vseq`, `synth-top` | synthesis of one level into `build/LEVEL/synth.v` |
| `make -f flow/flow.mk place-LEVEL` | floorplan and placement of one level |
| `make equiv` | equivalence of each level's placed netlist with its RTL |

`build/` holds every result and is never committed.
