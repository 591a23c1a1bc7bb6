{
  "top": "conure_vpu",
  "files": [
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_clock_mux.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_fma_core.sv",
    "rtl/vpu_fma.sv",
    "rtl/vpu_alu.sv",
    "rtl/vpu_dot8.sv",
    "rtl/vpu_seed.sv",
    "rtl/vpu_operand_mux.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_rf_ram.sv",
    "rtl/vpu_pair_ctrl.sv",
    "rtl/vpu_pair.sv",
    "rtl/vpu_core_regs.sv",
    "rtl/vpu_fadd.sv",
    "rtl/vpu_issue.sv",
    "rtl/vpu_load_engine.sv",
    "rtl/vpu_phase_gen.sv",
    "rtl/vpu_reduce.sv",
    "rtl/vpu_reset_ctrl.sv",
    "rtl/vpu_ring_cdc.sv",
    "rtl/vpu_ring_node.sv",
    "rtl/vpu_scratchpad.sv",
    "rtl/vpu_seq_banks.sv",
    "rtl/vpu_seq_decode.sv",
    "rtl/vpu_seq_masks.sv",
    "rtl/vpu_seq_scoreboard.sv",
    "rtl/vpu_sequencer.sv",
    "rtl/vpu_spad_ram.sv",
    "rtl/vpu_store_engine.sv",
    "rtl/conure_vpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conure_vpu_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=fp",
      "+test=int",
      "+test=predication",
      "+test=scratchpad",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=threads",
      "+test=shift"
    ],
    "timescale": "1ns/1ps",
    "files": [
      "tb/vpu_tb_memory.sv",
      "tb/vpu_tb_ring.sv",
      "tb/conure_vpu_tb.sv"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/conure_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "vpu_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/conure_vpu.cfg.tcl",
    "sdc": [
      "constraints/conure_vpu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
