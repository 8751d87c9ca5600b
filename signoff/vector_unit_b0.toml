# ===========================================================================
# vector_unit_b0.toml : top-level sign-off, B0 stepping
# ===========================================================================

# The bump feed points of the drop check are generated from the top's grid
# (make -f flow/flow.mk power-sources).
include = ["signoff/vector_unit_b0.limits.toml", "signoff/vector_unit.sources.toml"]
design  = "designs/vector_unit.json"

# The routing check's tile 17 of the top, over the middle of the die, had not
# finished after 30 minutes in two runs (T14, T15); every tool's time-out is
# taken six times.
patience = 6

[files]
synth = "build/vector_unit/synth.v"
def   = "build/vector_unit_b0/vector_unit/final.def"
gds   = "build/vector_unit_b0/vector_unit/final.gds"

# ---------------------------------------------------------------------------
# ECO on the routed A0 database
# ---------------------------------------------------------------------------

# The start is A0's routed DEF. The synthesized netlist above stays A0's,
# since the RTL is unchanged.
[frozen]
start  = "build/vector_unit/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and transition ECO on the routed A0 database, with partitions, pins, outline and clock tree frozen"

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
sdc  = ["constraints/vector_unit_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vector_unit_b0.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan pins carry no functional data, but the scan inputs of the flops keep
# their checks in the functional mode, so they get the west edge's budget.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_ns   = [0.0, 0.340]
output_ns  = [0.0, 0.340]

# In the shift mode every functional port gets the scan pins' budget.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.0, 3.0]
output_ns  = [0.0, 3.0]

# ---------------------------------------------------------------------------
# Registers clocked apart for pin timing
# ---------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_west.*"]
reason = "The west pin registers are clocked about 58 ps (slow) and 36 ps (fast) ahead of the mean arrival. Hold checks from the west inputs get no clock reconvergence credit, so the 5% derates on both whole clock paths take 32 ps (fast) to 50 ps (slow) off their -min 0 budget; the top's clock plan (floorplan document, section 8) takes that from the slack of the paths on into the lanes instead of from delay cells on 615 bits. The inputs' setup budgets (340 and 425 ps) are still met: the worst, the load enable into the load slices' clock gates, reads +31.1 ps on extracted wires in run T20 after its fan-out was buffered."

# ---------------------------------------------------------------------------
# Hardened blocks and macros
# ---------------------------------------------------------------------------

# The register files sit inside the lanes and need their entry at this level
# as well. The kit's own model has the wrong ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The partitions are their B0 views and GDS, judged by their own B0 runs.
[[macro]]
name   = "vseq"
lef    = "build/vseq_b0/vseq/views/vseq.lef"
gds    = "build/vseq_b0/vseq/final.gds"
lib    = { slow = "build/vseq_b0/vseq/views/vseq_slow.lib", typical = "build/vseq_b0/vseq/views/vseq_typical.lib", fast = "build/vseq_b0/vseq/views/vseq_fast.lib" }
report = "build/signoff/vseq_b0/report.json"

[[macro]]
name   = "vlane"
lef    = "build/vlane_b0/vlane/views/vlane.lef"
gds    = "build/vlane_b0/vlane/final.gds"
lib    = { slow = "build/vlane_b0/vlane/views/vlane_slow.lib", typical = "build/vlane_b0/vlane/views/vlane_typical.lib", fast = "build/vlane_b0/vlane/views/vlane_fast.lib" }
report = "build/signoff/vlane_b0/report.json"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous pin reset, which enters only its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "asynchronous pin reset, which enters only its two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in", "u_seq.scan_in"]
modes  = ["func"]
reason = "scan inputs are idle in the functional mode, where scan_en holds every flop on its data input; the constraints make them false paths there, and they are timed in the shift mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_front*port_request*"]
reason = "register port request from reg_clk, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr*port_acknowledge*"]
reason = "register port acknowledge from clk, synchronized into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front*port_we*", "u_reg_front*port_addr*", "u_reg_front*port_wdata*"]
reason = "access held by the front end while the request is up, captured on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr*port_rdata*"]
reason = "read data held on clk while the acknowledge is up, captured on reg_clk after the synchronized acknowledge"
