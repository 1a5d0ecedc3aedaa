{
  "top": "fde",
  "files": [
    "rtl/fde.v",
    "rtl/fde_ahb.v",
    "rtl/fde_ahb_slave.v",
    "rtl/fde_blockf.v",
    "rtl/fde_cdc_event.v",
    "rtl/fde_cdc_word.v",
    "rtl/fde_clkgate.v",
    "rtl/fde_cmul.v",
    "rtl/fde_csa.v",
    "rtl/fde_det.v",
    "rtl/fde_det_branch.v",
    "rtl/fde_det_clip.v",
    "rtl/fde_det_cmul.v",
    "rtl/fde_det_limit.v",
    "rtl/fde_det_refs.v",
    "rtl/fde_det_tree.v",
    "rtl/fde_est.v",
    "rtl/fde_est_bf.v",
    "rtl/fde_est_cmul.v",
    "rtl/fde_est_cos.v",
    "rtl/fde_est_mul.v",
    "rtl/fde_est_recip.v",
    "rtl/fde_est_rtab.v",
    "rtl/fde_est_sdf.v",
    "rtl/fde_est_seed.v",
    "rtl/fde_est_w8.v",
    "rtl/fde_fft.v",
    "rtl/fde_fft_addsub.v",
    "rtl/fde_fft_butterfly.v",
    "rtl/fde_fft_sequencer.v",
    "rtl/fde_fft_stage.v",
    "rtl/fde_fft_stage_sram.v",
    "rtl/fde_fft_twiddle.v",
    "rtl/fde_fifo.v",
    "rtl/fde_fifo_round.v",
    "rtl/fde_ifft.v",
    "rtl/fde_pipe.v",
    "rtl/fde_pipe_rst.v",
    "rtl/fde_regs.v",
    "rtl/fde_reset_flag.v",
    "rtl/fde_rst_sync.v",
    "rtl/fde_sram_256x32.v",
    "rtl/fde_sram_512x32.v",
    "rtl/fde_sync2.v",
    "rtl/fde_wapply.v",
    "rtl/fde_wapply_mult.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=sop_abort",
      "+test=gaps",
      "+test=drain",
      "+test=odd",
      "+test=predictor",
      "+test=wrap",
      "+test=limits",
      "+test=overrun_tail,lost_switch,abandoned_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bit_rate_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
