{
  "top": "qrd_tile",
  "files": [
    "rtl/qrd_clock_gate.sv",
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
    "rtl/qrd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.976,
      "target_ns": 0.976
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "colonia_qrd_tb",
    "files": [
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
      "rtl/qrd_window_ram.sv",
      "rtl/colonia_qrd.sv",
      "tb/colonia_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=fault",
      "+test=registers",
      "+test=both_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/qrd_tile/config.mk",
    "sdc": [
      "constraints/qrd_tile.func.sdc",
      "constraints/qrd_tile.sdc"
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
