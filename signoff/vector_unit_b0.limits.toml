kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.080  # B0: data transition 80 ps, from 100 ps at A0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.025]  # B0: hold uncertainty 10 ps, from 5 ps at A0

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.025]  # B0: hold uncertainty 10 ps, from 5 ps at A0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]  # B0: hold uncertainty 10 ps, from 5 ps at A0

[[timing.port]]
name = "op_valid"
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "op_data*"
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "op_ready"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "st_credit"
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "mac_issue_rate"
value = "bench_cycles_per_active_group * bench_lane_mults / 16.0"
max = 1.05

# Outline, fixed at RTL freeze: 408.240 x 272.160 um
[[goal]]
figure = "die_area_um2"
min = 111106.5
max = 111106.7

[[goal]]
figure = "die_width_um"
min = 408.239
max = 408.241

[[goal]]
figure = "die_height_um"
min = 272.159
max = 272.161
