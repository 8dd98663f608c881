{
  "top": "oder_btq",
  "files": [
    "rtl/btq_clock_gate.sv",
    "rtl/btq_sync.sv",
    "rtl/btq_reset_sync.sv",
    "rtl/btq_sram_tagged.sv",
    "rtl/btq_sram_base.sv",
    "rtl/btq_sram_queue.sv",
    "rtl/btq_pub.sv",
    "rtl/btq_lane.sv",
    "rtl/btq_mdq.sv",
    "rtl/btq_retire.sv",
    "rtl/btq_train.sv",
    "rtl/btq_csr.sv",
    "rtl/btq_apb.sv",
    "rtl/oder_btq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/btq_prng.sv",
      "tb/btq_block.sv",
      "tb/btq_record.sv",
      "tb/btq_step.sv",
      "tb/btq_scoreboard.sv",
      "tb/btq_program.sv",
      "tb/tb_oder_btq.sv"
    ],
    "inc": [],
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
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btq_model.py",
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
