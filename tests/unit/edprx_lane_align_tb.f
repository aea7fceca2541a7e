--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_clock_gate.sv
rtl/edprx_lane_align.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/edprx_lane_align_release11.sv
tests/unit/edprx_lane_align_tb.sv
