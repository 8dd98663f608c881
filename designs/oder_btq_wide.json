{
  "top": "oder_btq",
  "files": [
    "build/lp_src/rtl/btq_clock_gate.sv",
    "build/lp_src/rtl/btq_sync.sv",
    "build/lp_src/rtl/btq_reset_sync.sv",
    "build/lp_src/rtl/btq_sram_tagged.sv",
    "build/lp_src/rtl/btq_sram_base.sv",
    "build/lp_src/rtl/btq_sram_queue.sv",
    "build/lp_src/rtl/btq_pub.sv",
    "build/lp_src/rtl/btq_lane.sv",
    "build/lp_src/rtl/btq_mdq.sv",
    "build/lp_src/rtl/btq_retire.sv",
    "build/lp_src/rtl/btq_train.sv",
    "build/lp_src/rtl/btq_csr.sv",
    "build/lp_src/rtl/btq_apb.sv",
    "build/lp_src/rtl/oder_btq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_oder_btq",
    "files": [
      "build/lp_src/tb/btq_prng.sv",
      "build/lp_src/tb/btq_block.sv",
      "build/lp_src/tb/btq_record.sv",
      "build/lp_src/tb/btq_step.sv",
      "build/lp_src/tb/btq_scoreboard.sv",
      "build/lp_src/tb/btq_program.sv",
      "build/lp_src/tb/tb_oder_btq.sv"
    ],
    "inc": [
      "build/lp_src"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ordering",
      "+test=queue",
      "+test=redirect",
      "+test=redirect +test_mode=1",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=table_ctrl",
      "+test=age_cmd"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp_src/model/btq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "train_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
