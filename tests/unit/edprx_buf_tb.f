-DFUNCTIONAL
--timescale 1ns/1ps
rtl/edprx_pkg.sv
rtl/edprx_sync.sv
rtl/edprx_reset_sync.sv
rtl/edprx_clock_gate.sv
rtl/edprx_sram_256x32.sv
rtl/edprx_sram_256x16.sv
rtl/edprx_link_ctrl.sv
rtl/edprx_buf_write.sv
rtl/edprx_buf_read_half.sv
rtl/edprx_buf_read.sv
tests/models/sg13g2_slgcp_1.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/unit/edprx_buf_tb.sv
