{
  "top": "dfe_top",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_tables_pkg.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_clock_mux.sv",
    "rtl/dfe_capture.sv",
    "rtl/dfe_async_fifo.sv",
    "rtl/dfe_halfband_fixed.sv",
    "rtl/dfe_carry_save_sum.sv",
    "rtl/dfe_mask_coef.sv",
    "rtl/dfe_mask_fir.sv",
    "rtl/dfe_hb_engine.sv",
    "rtl/dfe_lane_control.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_clk_div.sv",
    "rtl/dfe_sram.sv",
    "rtl/dfe_time.sv",
    "rtl/dfe_time_convert.sv",
    "rtl/dfe_lane_map.sv",
    "rtl/dfe_ring_tags.sv",
    "rtl/dfe_ring_writer.sv",
    "rtl/dfe_ring_bank.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_prefetch_buffer.sv",
    "rtl/dfe_slot_finder.sv",
    "rtl/dfe_link_start.sv",
    "rtl/dfe_link_reader.sv",
    "rtl/dfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "adc_clk0",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk1",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk2",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk3",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk4",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk5",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk6",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "adc_clk7",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_tb",
    "files": [
      "tb/dfe_tb_pkg.sv",
      "tb/dfe_axi_master.sv",
      "tb/dfe_adc_driver.sv",
      "tb/dfe_link_monitor.sv",
      "tb/dfe_align_checker.sv",
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bandwidth_mix",
      "+test=resets",
      "+test=coefficients",
      "+test=ready_hold",
      "+test=lanes",
      "+test=silence",
      "+test=latency",
      "+test=axi",
      "+test=start_reset",
      "+test=overload",
      "+test=align_corners +start_control"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/fakeram_256x64.v"
      ]
    },
    {
      "name": "dfe_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfe_top.func.sdc"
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
