--timescale 1ns/1ps
rtl/edprx_clock_gate.sv
rtl/edprx_word_fifo.sv
rtl/edprx_output.sv
tests/models/sg13g2_slgcp_1.v
tests/unit/edprx_word_fifo_release11.sv
tests/unit/edprx_output_release11.sv
tests/unit/edprx_core_gates_tb.sv
