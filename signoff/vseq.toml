# ===========================================================================
# vseq.toml : sequencer partition sign-off configuration
# ===========================================================================

include = "signoff/vseq.limits.toml"
design  = "designs/vseq.json"

[files]
synth = "build/vseq/synth.v"
def   = "build/vseq/final.def"
gds   = "build/vseq/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vseq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vseq.sdc"]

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
