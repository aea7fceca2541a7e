--timescale 1ns/1ps
rtl/edprx_counter.sv
tests/unit/edprx_counter_tb.sv
