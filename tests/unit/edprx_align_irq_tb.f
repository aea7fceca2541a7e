--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_sync.sv
rtl/edprx_reset_sync.sv
rtl/edprx_clock_gate.sv
tests/models/sg13g2_slgcp_1.v
rtl/edprx_link_ctrl.sv
rtl/edprx_dec8b10b.sv
rtl/edprx_lane_rx.sv
rtl/edprx_lane_align.sv
rtl/edprx_unpack.sv
rtl/edprx_link_rx.sv
rtl/edprx_buf_write.sv
rtl/edprx_counter.sv
rtl/edprx_reg_channel_src.sv
rtl/edprx_reg_channel_dst.sv
rtl/edprx_reg_bank.sv
rtl/edprx_link.sv
tests/unit/edprx_align_irq_tb.sv
