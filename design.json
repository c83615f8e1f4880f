{
  "top": "taranto_ocm",
  "files": [
    "rtl/ocm_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/sine_table.sv",
    "rtl/tone_nco.sv",
    "rtl/front_end.sv",
    "rtl/tracking_lane.sv",
    "rtl/loop_unit.sv",
    "rtl/id_decoder.sv",
    "rtl/snapshot_port.sv",
    "rtl/code_window.sv",
    "rtl/correlator.sv",
    "rtl/peak_detector.sv",
    "rtl/acquisition.sv",
    "rtl/spi_slave.sv",
    "rtl/register_file.sv",
    "rtl/host_interface.sv",
    "rtl/ocm_core.sv",
    "rtl/taranto_ocm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "adc_a_dclk",
      "period_ns": 555.52,
      "target_ns": 555.52
    },
    {
      "port": "adc_b_dclk",
      "period_ns": 555.52,
      "target_ns": 555.52
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ocm_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/adc_source.sv",
      "tb/pin_monitor.sv",
      "tb/ocm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=spi_test_mode",
      "+test=search_slots",
      "+test=epoch_all",
      "+test=resets",
      "+test=capture",
      "+test=tracking",
      "+test=buffer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ocm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
