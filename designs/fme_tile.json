{
  "top": "fme_tile",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_clkgate.sv",
    "rtl/fme_rf_64x64.sv",
    "rtl/fme_sram_256x32.sv",
    "rtl/fme_sram_256x128.sv",
    "rtl/fme_bf16_sub.sv",
    "rtl/fme_bf16_square.sv",
    "rtl/fme_fp32_add.sv",
    "rtl/fme_lane.sv",
    "rtl/fme_scheduler.sv",
    "rtl/fme_tracker.sv",
    "rtl/fme_query_ctrl.sv",
    "rtl/fme_write_pool.sv",
    "rtl/fme_write_unit.sv",
    "rtl/fme_bank.sv",
    "rtl/fme_result.sv",
    "rtl/fme_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fme_tb",
    "files": [
      "rtl/fme_sync.sv",
      "rtl/fme_reset_sync.sv",
      "rtl/fme_fifo.sv",
      "rtl/fme_stream_in.sv",
      "rtl/fme_apb.sv",
      "rtl/fme_core_regs.sv",
      "rtl/fme_dispatch.sv",
      "rtl/fme_loader.sv",
      "rtl/fme_wr_driver.sv",
      "rtl/fme_collector.sv",
      "rtl/fme_north.sv",
      "rtl/fme_row_station.sv",
      "rtl/fme_xbar_queue.sv",
      "rtl/fme_xbar_arbiter.sv",
      "rtl/fme_xbar.sv",
      "rtl/fme_thru_stage.sv",
      "rtl/fme_top.sv",
      "tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=config",
      "+test=thru",
      "+test=workload",
      "+test=compare_noabort",
      "+test=contention"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/fme_tile.mk",
    "sdc": [
      "constraints/fme_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
