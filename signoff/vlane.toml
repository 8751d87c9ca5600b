# ===========================================================================
# vlane.toml : lane partition sign-off configuration
# ===========================================================================

include = "signoff/vlane.limits.toml"
design  = "designs/vlane.json"

[files]
synth = "build/vlane/synth.v"
def   = "build/vlane/final.def"
gds   = "build/vlane/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vlane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlane.sdc"]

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
