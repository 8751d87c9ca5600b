rtl/vu_pkg.sv
rtl/clock_gate.sv
rtl/sram_1r1w_128x64.sv
rtl/vlane_gated_register.sv
rtl/vlane_bank.sv
rtl/vlane_operand.sv
rtl/vlane_shadow.sv
rtl/vlane_load_buffer.sv
rtl/vlane_load.sv
rtl/vlane_alu.sv
rtl/vlane_mac.sv
rtl/vlane.sv
tb/models/fakeregfile_128x64.v
tb/models/ICGx1_ASAP7_75t_R.v
tests/unit/vlane_tb.sv
