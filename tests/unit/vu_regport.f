--timescale 1ps/1ps
rtl/sync_2ff.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.v
rtl/vu_reset.sv
rtl/vu_west.sv
rtl/vu_reg_front.sv
rtl/vu_counter.sv
rtl/vu_csr.sv
tests/unit/vu_regport_tb.sv
