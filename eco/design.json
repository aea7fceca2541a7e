{
  "top": "edprx",
  "files": [
    "build/eco1/rtl/edprx_pkg.sv",
    "build/eco1/rtl/edprx.sv",
    "build/eco1/rtl/edprx_buf_read.sv",
    "build/eco1/rtl/edprx_buf_read_half.sv",
    "build/eco1/rtl/edprx_buf_write.sv",
    "build/eco1/rtl/edprx_clock_gate.sv",
    "build/eco1/rtl/edprx_counter.sv",
    "build/eco1/rtl/edprx_crc_update.sv",
    "build/eco1/rtl/edprx_dec8b10b.sv",
    "build/eco1/rtl/edprx_frame_crc.sv",
    "build/eco1/rtl/edprx_gearbox.sv",
    "build/eco1/rtl/edprx_lane_align.sv",
    "build/eco1/rtl/edprx_lane_rx.sv",
    "build/eco1/rtl/edprx_link.sv",
    "build/eco1/rtl/edprx_link_ctrl.sv",
    "build/eco1/rtl/edprx_link_rx.sv",
    "build/eco1/rtl/edprx_output.sv",
    "build/eco1/rtl/edprx_reg_bank.sv",
    "build/eco1/rtl/edprx_reg_channel_dst.sv",
    "build/eco1/rtl/edprx_reg_channel_src.sv",
    "build/eco1/rtl/edprx_reset_sync.sv",
    "build/eco1/rtl/edprx_sram_256x16.sv",
    "build/eco1/rtl/edprx_sram_256x32.sv",
    "build/eco1/rtl/edprx_sync.sv",
    "build/eco1/rtl/edprx_unpack.sv",
    "build/eco1/rtl/edprx_word_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_lnka",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_lnkb",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnka_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnkb_n",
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
    "top": "edprx_tb",
    "files": [
      "build/eco1/tb/edprx_tb_pkg.sv",
      "build/eco1/tb/edprx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready75 +seed=1",
      "+test=frames24 +seed=2",
      "+test=frames30 +seed=1",
      "+test=skew +seed=1",
      "+test=errors +seed=1",
      "+test=lossa +seed=1",
      "+test=lossb +seed=4",
      "+test=overflow +seed=1",
      "+test=resets +seed=1",
      "+test=registers +seed=1",
      "+test=phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/edprx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
