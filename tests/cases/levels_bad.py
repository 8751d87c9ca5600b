#!/usr/bin/env python3
# ===========================================================================
# levels_bad.py : levels that miss every cross-level target
# ===========================================================================
"""Write placed levels and flat timing results that the level check must refuse.

The lane and sequencer hold almost no cells, all SLVT, the partitions stand
20 um apart at the top, one port register arrives 100 ps after the others at
the slow corner, the fast corner has no clock tree, and both transitions
exceed their limits.
"""

import sys
from pathlib import Path

UNITS = 1000
ROW_HEIGHT = 270
SITE = 54

PARTITIONS_LEF = """VERSION 5.8 ;
MACRO vlane
  CLASS BLOCK ;
  SIZE 100.0 BY 20.0 ;
END vlane
MACRO vseq
  CLASS BLOCK ;
  SIZE 40.0 BY 15.0 ;
END vseq
END LIBRARY
"""


def write_def(path, design, width_um, height_um, components):
    width, height = int(width_um * UNITS), int(height_um * UNITS)
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(height // ROW_HEIGHT):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} N DO {width // SITE} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {int(x * UNITS)} {int(y * UNITS)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_session(folder, corner, clocks, registers):
    folder.mkdir(parents=True, exist_ok=True)
    summary = [
        f"corner              {corner}", "mode                func", f"clocks              {clocks}",
        "parasitics          vector_unit estimated 1 top.spef",
        "parasitics          vseq estimated 1 vseq.spef",
        "parasitics          vlane estimated 4 vlane.spef",
        "unannotated_drivers 0",
        "clock_period_ps     clk 851.0",
        "setup_wns_ps        5.0", "setup_tns_ps        0.0", "hold_wns_ps         5.0", "hold_tns_ps         0.0",
        "transition_data_ps  150.0 u_lane0/u_store.q[0]/QN",
        "transition_clock_ps 80.0 u_lane0/u_store.q[0]/CLK" if clocks == "propagated" else "transition_clock_ps ideal",
        f"port_registers      {len(registers)}",
    ]
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    (folder / "port_registers.txt").write_text("".join(
        f"{level} {holder} clk {arrival} {name}\n" for level, holder, arrival, name in registers))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "partitions.lef").write_text(PARTITIONS_LEF)

    write_def(out / "vlane.def", "vlane", 10.8, 2.7,
              [("u_store.q_0", "DFFHQNx1_ASAP7_75t_SL", 0.0, 0.0), ("u_store.q_1", "DFFHQNx1_ASAP7_75t_SL", 2.16, 0.0)])
    write_def(out / "vseq.def", "vseq", 10.8, 2.7, [("u_queue.head", "DFFHQNx1_ASAP7_75t_SL", 0.0, 0.0)])
    write_def(out / "vector_unit.def", "vector_unit", 120.0, 60.0,
              [("u_lane0", "vlane", 10.0, 5.0), ("u_seq", "vseq", 40.0, 45.0),
               ("u_west.op_valid", "DFFHQNx1_ASAP7_75t_R", 2.16, 0.0)])

    registers = [("vector_unit", "vector_unit", "300.0", "u_west.op_valid"),
                 ("vector_unit", "vector_unit", "400.0", "u_east.st_valid"),
                 ("vlane", "u_lane0", "300.0", "u_lane0/u_load.q_0"),
                 ("vlane", "u_lane1", "300.0", "u_lane1/u_load.q_0"),
                 ("vseq", "u_seq", "400.0", "u_seq/u_queue.head")]
    write_session(out / "slow_func", "slow", "propagated", registers)
    write_session(out / "fast_func", "fast", "ideal", [(level, holder, "ideal", name) for level, holder, _, name in registers])


if __name__ == "__main__":
    main()
