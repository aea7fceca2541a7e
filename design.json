{
  "top": "edprx",
  "files": [
    "rtl/edprx_pkg.sv",
    "rtl/edprx.sv",
    "rtl/edprx_buf_read.sv",
    "rtl/edprx_buf_read_half.sv",
    "rtl/edprx_buf_write.sv",
    "rtl/edprx_clock_gate.sv",
    "rtl/edprx_counter.sv",
    "rtl/edprx_crc_update.sv",
    "rtl/edprx_dec8b10b.sv",
    "rtl/edprx_frame_crc.sv",
    "rtl/edprx_gearbox.sv",
    "rtl/edprx_lane_align.sv",
    "rtl/edprx_lane_rx.sv",
    "rtl/edprx_link.sv",
    "rtl/edprx_link_ctrl.sv",
    "rtl/edprx_link_rx.sv",
    "rtl/edprx_output.sv",
    "rtl/edprx_reg_bank.sv",
    "rtl/edprx_reg_channel_dst.sv",
    "rtl/edprx_reg_channel_src.sv",
    "rtl/edprx_reset_sync.sv",
    "rtl/edprx_sram_256x16.sv",
    "rtl/edprx_sram_256x32.sv",
    "rtl/edprx_sync.sv",
    "rtl/edprx_unpack.sv",
    "rtl/edprx_word_fifo.sv"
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
      "tb/edprx_tb_pkg.sv",
      "tb/edprx_tb.sv"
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
