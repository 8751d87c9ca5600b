kind = "block"
kit = "asap7"
cells = 70000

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

# Outline, fixed at RTL freeze: 120.528 x 30.240 um
[[goal]]
figure = "die_area_um2"
min = 3644.7
max = 3644.9

[[goal]]
figure = "die_width_um"
min = 120.527
max = 120.529

[[goal]]
figure = "die_height_um"
min = 30.239
max = 30.241
