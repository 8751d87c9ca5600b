#!/usr/bin/env python3
# ===========================================================================
# eco_bad_vlane.py : lane placement over the ECO check's limits
# ===========================================================================

# Three hold buffers and three SLVT inverters among eight logic cells, with
# a tap and a filler beside them: the check must read 41.67% of the cell
# area in hold buffers and 37.50% of the cells in SLVT.

import sys

CELLS = [
    ("hold1", "BUFx2_ASAP7_75t_R", "PLACED", 0),
    ("hold2", "BUFx2_ASAP7_75t_R", "PLACED", 324),
    ("hold3", "BUFx2_ASAP7_75t_R", "PLACED", 648),
    ("_001_", "INVx1_ASAP7_75t_SL", "PLACED", 972),
    ("_002_", "INVx1_ASAP7_75t_SL", "PLACED", 1134),
    ("_003_", "INVx1_ASAP7_75t_SL", "PLACED", 1296),
    ("_004_", "NAND2x1_ASAP7_75t_L", "PLACED", 1458),
    ("_005_", "NAND2x1_ASAP7_75t_L", "PLACED", 1728),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R", "FIXED", 1998),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", "PLACED", 2106),
]

lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN vlane ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 10800 2160 ) ;",
    "ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;",
    f"COMPONENTS {len(CELLS)} ;",
]
for name, master, status, x in CELLS:
    lines.append(f"    - {name} {master} + {status} ( {x} 0 ) FS ;")
lines += ["END COMPONENTS", "END DESIGN"]

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
