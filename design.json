{
  "top": "chakwal",
  "files": [
    "rtl/chakwal_pkg.sv",
    "rtl/chakwal_sync.sv",
    "rtl/chakwal_reset_sync.sv",
    "rtl/chakwal_clock_gate.sv",
    "rtl/chakwal_clock_mux.sv",
    "rtl/chakwal_scan_mux.sv",
    "rtl/rx_capture.sv",
    "rtl/asm_correlator.sv",
    "rtl/frame_sync.sv",
    "rtl/frame_aligner.sv",
    "rtl/frame_router.sv",
    "rtl/buffer_bank.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/stream_arbiter.sv",
    "rtl/frame_buffer.sv",
    "rtl/out_port.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/chakwal_core.sv",
    "rtl/chakwal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "sym_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chakwal_tb",
    "files": [
      "model/chakwal_model.sv",
      "tb/chakwal_tb_pkg.sv",
      "tb/chakwal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=single +seed=1",
      "+test=sync +seed=1",
      "+test=router +seed=1",
      "+test=ready +seed=1",
      "+test=rx +seed=1",
      "+test=tx +seed=1",
      "+test=spi +seed=1",
      "+test=maps +seed=1",
      "+test=bist +seed=1",
      "+test=replay +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/chakwal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
