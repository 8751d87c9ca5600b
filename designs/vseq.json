{
  "top": "vseq",
  "files": [
    "rtl/vu_pkg.sv",
    "rtl/vseq_pkg.sv",
    "rtl/vseq_group_list.sv",
    "rtl/vseq_operand_lookup.sv",
    "rtl/vseq_scoreboard.sv",
    "rtl/vseq_summary.sv",
    "rtl/vseq_op_queue.sv",
    "rtl/vseq_dispatch.sv",
    "rtl/vseq_compute_walker.sv",
    "rtl/vseq_memory_walker.sv",
    "rtl/vseq_interlock.sv",
    "rtl/vseq_bank_check.sv",
    "rtl/vseq_load_track.sv",
    "rtl/vseq_credit.sv",
    "rtl/vseq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vector_unit_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "rtl/clock_gate.sv",
      "rtl/sync_2ff.sv",
      "rtl/sram_1r1w_128x64.sv",
      "rtl/vlane_gated_register.sv",
      "rtl/vlane_alu.sv",
      "rtl/vlane_bank.sv",
      "rtl/vlane_load.sv",
      "rtl/vlane_load_buffer.sv",
      "rtl/vlane_mac.sv",
      "rtl/vlane_operand.sv",
      "rtl/vlane_shadow.sv",
      "rtl/vlane.sv",
      "rtl/vu_counter.sv",
      "rtl/vu_reset.sv",
      "rtl/vu_west.sv",
      "rtl/vu_east.sv",
      "rtl/vu_broadcast.sv",
      "rtl/vu_reduce.sv",
      "rtl/vu_reg_front.sv",
      "rtl/vu_csr.sv",
      "rtl/vector_unit.sv",
      "tb/vu_tb_pkg.sv",
      "tb/vu_tb_core_agent.sv",
      "tb/vu_tb_reg_agent.sv",
      "tb/vu_tb_steps.sv",
      "tb/vu_tb_workload.sv",
      "tb/vu_tb_chain.sv",
      "tb/vu_tb_banks.sv",
      "tb/vu_tb_hazards.sv",
      "tb/vu_tb_memory.sv",
      "tb/vu_tb_random.sv",
      "tb/vu_tb_registers.sv",
      "tb/vu_tb_resets.sv",
      "tb/vector_unit_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_seq",
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=banks",
      "+test=hazards",
      "+test=memory",
      "+test=random +seed=1",
      "+test=random +seed=2 +ops=700",
      "+test=registers",
      "+test=reset_core +seed=3",
      "+test=reset_reg +seed=4",
      "+test=reset_both +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vseq/config.mk",
    "sdc": [
      "constraints/vseq.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
