kind = "block"
kit = "asap7"
cells = 134000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.080  # B0: data transition 80 ps, from 100 ps at A0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.025]  # B0: hold uncertainty 10 ps, from 5 ps at A0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]  # B0: hold uncertainty 10 ps, from 5 ps at A0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Outline, fixed at RTL freeze: 387.504 x 47.520 um
[[goal]]
figure = "die_area_um2"
min = 18414.1
max = 18414.3

[[goal]]
figure = "die_width_um"
min = 387.503
max = 387.505

[[goal]]
figure = "die_height_um"
min = 47.519
max = 47.521
