--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_dec8b10b.sv
rtl/edprx_lane_rx.sv
rtl/edprx_clock_gate.sv
rtl/edprx_lane_align.sv
rtl/edprx_unpack.sv
rtl/edprx_link_rx.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/edprx_lane_tb_pkg.sv
tests/unit/edprx_unpack_link_tb.sv
