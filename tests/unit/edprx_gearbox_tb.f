--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_counter.sv
rtl/edprx_clock_gate.sv
rtl/edprx_word_fifo.sv
rtl/edprx_gearbox.sv
rtl/edprx_output.sv
rtl/edprx_crc_update.sv
rtl/edprx_frame_crc.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/edprx_gearbox_tb.sv
