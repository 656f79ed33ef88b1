{
  "top": "lorikeet_cca",
  "files": [
    "rtl/lkt_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator.sv",
    "rtl/decision.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_rotate.sv",
    "rtl/fft_stage_ctrl.sv",
    "rtl/fft_stage_mem.sv",
    "rtl/fft_stage_reg.sv",
    "rtl/fft_trivial.sv",
    "rtl/fft_twiddle_w1024.sv",
    "rtl/fft_twiddle_w64.sv",
    "rtl/frame_sched.sv",
    "rtl/input_buffer.sv",
    "rtl/lane.sv",
    "rtl/lorikeet_cca.sv",
    "rtl/power_unit.sv",
    "rtl/pwr_energy.sv",
    "rtl/ref_table.sv",
    "rtl/reg_block.sv",
    "rtl/reg_bridge.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.69444,
      "target_ns": 0.69444
    },
    {
      "port": "clk_smp",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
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
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lorikeet_cca_tb",
    "files": [
      "tb/lorikeet_cca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=min_resets +verilator+rand+reset+2",
      "+test=sweep_fifo",
      "+test=sweep_handshake",
      "+test=case_flush_cut",
      "+test=case_bad_first",
      "+test=case_shadow",
      "+test=case_staging_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lorikeet/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
