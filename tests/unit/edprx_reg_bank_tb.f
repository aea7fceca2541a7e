--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_sync.sv
rtl/edprx_reg_channel_src.sv
rtl/edprx_reg_channel_dst.sv
rtl/edprx_reg_bank.sv
tests/unit/edprx_reg_bank_tb.sv
