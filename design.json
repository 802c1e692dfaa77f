{
  "top": "fog_chip",
  "files": [
    "rtl/fog_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_pair.sv",
    "rtl/boundary_register.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_registers.sv",
    "rtl/correlator_lane.sv",
    "rtl/dac_interface.sv",
    "rtl/demodulator.sv",
    "rtl/fog_chip.sv",
    "rtl/fog_core.sv",
    "rtl/host_link.sv",
    "rtl/jtag_tap.sv",
    "rtl/loop_datapath.sv",
    "rtl/loop_multiplier.sv",
    "rtl/mbist_controller.sv",
    "rtl/output_unit.sv",
    "rtl/pad_input.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_output.sv",
    "rtl/pad_tristate.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fog_tb",
    "files": [
      "tb/fog_model_pkg.sv",
      "tb/adc_driver.sv",
      "tb/dac_monitor.sv",
      "tb/host_agent.sv",
      "tb/jtag_driver.sv",
      "tb/fog_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=mbist",
      "+test=jtag",
      "+test=forwarding",
      "+test=overrun",
      "+test=min_period",
      "+test=loop_order",
      "+test=geometry",
      "+test=coincident",
      "+test=adc_soft_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fog_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fog_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
