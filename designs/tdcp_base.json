{
  "top": "tdcp",
  "files": [
    "rtl/tdcp_pkg.sv",
    "rtl/tdcp_rev_base_pkg.sv",
    "rtl/solver_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/chan_mux.sv",
    "rtl/channel.sv",
    "rtl/clock_gate.sv",
    "rtl/code_gen.sv",
    "rtl/dma_stream.sv",
    "rtl/host_if.sv",
    "rtl/host_regs.sv",
    "rtl/loop_arbiter.sv",
    "rtl/loop_cordic.sv",
    "rtl/loop_delay.sv",
    "rtl/loop_divider.sv",
    "rtl/loop_dll.sv",
    "rtl/loop_engine.sv",
    "rtl/loop_fll.sv",
    "rtl/loop_lock.sv",
    "rtl/loop_pll.sv",
    "rtl/loop_prompt_writer.sv",
    "rtl/phase_delta.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_if.sv",
    "rtl/solver.sv",
    "rtl/solver_aid.sv",
    "rtl/solver_csa.sv",
    "rtl/solver_engine.sv",
    "rtl/solver_fadd.sv",
    "rtl/solver_filter.sv",
    "rtl/solver_mul.sv",
    "rtl/solver_norm.sv",
    "rtl/solver_program.sv",
    "rtl/solver_sum_lane.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "clk_ahb",
      "period_ns": 18.518,
      "target_ns": 18.518
    },
    {
      "port": "clk_adc",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdcp_tb",
    "files": [
      "tb/tdcp_tb_pkg.sv",
      "tb/gnss_code_pkg.sv",
      "tb/wls_model_pkg.sv",
      "tb/solver_ref_pkg.sv",
      "tb/ahb_master.sv",
      "tb/signal_source.sv",
      "tb/record_sink.sv",
      "tb/tdcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 32,
    "plusargs": [
      "+test=regs",
      "+test=workload",
      "+test=dynamics",
      "+test=integrity",
      "+test=epochs",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_ahb",
      "+test=loops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/solver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tdcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IS-GPS-200, section 3.3.2.3",
      "BeiDou open service ICD, B1I ranging code"
    ]
  }
}
