{
  "top": "colonia_qrd",
  "files": [
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_apb_word.sv",
    "rtl/qrd_sync_bit.sv",
    "rtl/qrd_apb_regs.sv",
    "rtl/qrd_broadcast.sv",
    "rtl/qrd_factor_ram.sv",
    "rtl/qrd_feeder.sv",
    "rtl/qrd_operand_rotator.sv",
    "rtl/qrd_reduction_tree.sv",
    "rtl/qrd_reset_sync.sv",
    "rtl/qrd_result_queue.sv",
    "rtl/qrd_scheduler.sv",
    "rtl/qrd_score_unit.sv",
    "rtl/qrd_set_transfer.sv",
    "rtl/qrd_cordic_gain.sv",
    "rtl/qrd_cordic_length.sv",
    "rtl/qrd_cordic_prerot.sv",
    "rtl/qrd_cordic_pair.sv",
    "rtl/qrd_cordic_stage.sv",
    "rtl/qrd_cordic_lane.sv",
    "rtl/qrd_mult_booth.sv",
    "rtl/qrd_mult_csa_level.sv",
    "rtl/qrd_mult_compress.sv",
    "rtl/qrd_mult_unit.sv",
    "rtl/qrd_tile_accum.sv",
    "rtl/qrd_tile_fifo.sv",
    "rtl/qrd_tile_bank_port.sv",
    "rtl/qrd_tile_ctrl.sv",
    "rtl/qrd_tile_queue.sv",
    "rtl/qrd_tile_regfile.sv",
    "rtl/qrd_tile.sv",
    "rtl/qrd_window_ram.sv",
    "rtl/colonia_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.976,
      "target_ns": 0.976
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
    "top": "colonia_qrd_tb",
    "files": [
      "tb/colonia_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=commit",
      "+test=commit_reset",
      "+test=restart",
      "+test=framing",
      "+test=fault",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "qrd_tile",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/colonia_qrd/config.mk",
    "sdc": [
      "constraints/colonia_qrd.func.sdc",
      "constraints/colonia_qrd.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
