--timescale 1ns/1ps
rtl/edprx_sync.sv
rtl/edprx_reset_sync.sv
rtl/edprx_clock_gate.sv
rtl/edprx_link_ctrl.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/edprx_link_ctrl_tb.sv
