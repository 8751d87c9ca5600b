# ===========================================================================
# flat_tight_clock.sdc : clock uncertainty that no path can meet
# ===========================================================================

# Read after the top's constraints. A setup and hold uncertainty of 900 ps
# exceeds the core clock's period, so every clk path fails both checks.
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold  900 [get_clocks clk]
