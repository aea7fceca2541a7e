--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_dec8b10b.sv
rtl/edprx_lane_rx.sv
tests/unit/edprx_lane_tb_pkg.sv
tests/unit/edprx_lane_rx_tb.sv
