# ===========================================================================
# vseq_b0.toml : sequencer partition sign-off, B0 stepping
# ===========================================================================

include = "signoff/vseq_b0.limits.toml"
design  = "designs/vseq.json"

[files]
synth = "build/vseq/synth.v"
def   = "build/vseq_b0/vseq/final.def"
gds   = "build/vseq_b0/vseq/final.gds"

# ---------------------------------------------------------------------------
# ECO on the routed A0 database
# ---------------------------------------------------------------------------

# The start is A0's routed DEF. The synthesized netlist above stays A0's,
# since the RTL is unchanged.
[frozen]
start  = "build/vseq/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and transition ECO on the routed A0 database, with macros, pins, outline and clock tree frozen"

# Share of the A0 standard cells that the ECO added, resized or moved
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 4.0

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vseq_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vseq_b0.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port is a flop on both sides of the partition edge. Outputs are at
# the pin by 30% of the period and inputs arrive by 45%, the top wiring
# taking the 15% between.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 70.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]",
  "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]",
  "op_data[52]", "op_data[53]", "op_data[54]", "op_data[55]", "op_data[56]", "op_data[57]",
  "op_data[58]", "op_data[59]", "op_data[60]", "op_data[61]", "op_data[62]", "op_data[63]",
  "op_data[64]", "op_data[65]", "op_data[66]", "op_data[67]", "op_data[68]", "op_data[69]",
  "op_data[70]", "op_data[71]", "op_data[72]", "op_data[73]", "op_data[74]", "op_data[75]",
  "op_data[76]", "op_data[77]", "op_data[78]", "op_data[79]", "op_data[80]", "op_data[81]",
  "op_data[82]", "op_data[83]", "op_data[84]", "op_data[85]", "op_data[86]", "op_data[87]",
  "op_data[88]", "op_data[89]", "op_data[90]", "op_data[91]", "op_data[92]", "op_data[93]",
  "op_data[94]", "op_data[95]",
]
reason = "bits 95:40 of an op are reserved and ignored (specification section 3.1); the group field of bits 39:24 is the highest field the sequencer reads"
