# ===========================================================================
# vlane_b0.toml : lane partition sign-off, B0 stepping
# ===========================================================================

include = "signoff/vlane_b0.limits.toml"
design  = "designs/vlane.json"

[files]
synth = "build/vlane/synth.v"
def   = "build/vlane_b0/vlane/final.def"
gds   = "build/vlane_b0/vlane/final.gds"

# ---------------------------------------------------------------------------
# ECO on the routed A0 database
# ---------------------------------------------------------------------------

# The start is A0's routed DEF. The synthesized netlist above stays A0's,
# since the RTL is unchanged.
[frozen]
start  = "build/vlane/final.def"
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
sdc  = ["constraints/vlane_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlane_b0.sdc"]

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
# Macros
# ---------------------------------------------------------------------------

# The kit's own model of the register file has the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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
names  = ["cmd_ld_etype[1]"]
reason = "the load merge needs only the element width: codes 1 and 3 are 16-bit and codes 0 and 2 are 32-bit, so bit 0 decides"
