rtl/vu_pkg.sv
rtl/vseq_pkg.sv
rtl/vseq_group_list.sv
rtl/vseq_operand_lookup.sv
rtl/vseq_scoreboard.sv
rtl/vseq_summary.sv
rtl/vseq_op_queue.sv
rtl/vseq_dispatch.sv
rtl/vseq_compute_walker.sv
rtl/vseq_memory_walker.sv
rtl/vseq_interlock.sv
rtl/vseq_bank_check.sv
rtl/vseq_load_track.sv
rtl/vseq_credit.sv
rtl/vseq.sv
