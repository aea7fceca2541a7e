# clocks, every one at the 25 MHz shift rate
foreach clock {clk_core clk_lnka clk_lnkb clk_reg} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: every clock gate open and every synchronized reset replaced by its port
set_case_analysis 1 [get_ports scan_mode]
# shift mode: scan flip-flops take their scan input
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints boundary.tcl]

# every synchronous port gets a quarter of the shift period on its own clock
set ports {
    clk_lnka {lnka_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
             {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
    clk_lnkb {lnkb_data* scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
             {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
    clk_core {pix_ready scan_in[12] scan_in[13] scan_in[14]}
             {pix_valid pix_data* pix_sof pix_sol pix_eol pix_eof scan_out[12] scan_out[13] scan_out[14]}
    clk_reg {reg_req reg_we reg_addr* reg_wdata* scan_in[15]}
            {reg_ack reg_rdata* reg_irq scan_out[15]}
}
foreach {clock inputs outputs} $ports {
    set arrival [at_mean_arrival $clock]
    set_input_delay {*}$arrival -min 0.0 [get_ports $inputs]
    set_input_delay {*}$arrival -max 10.0 [get_ports $inputs]
    set_output_delay {*}$arrival -min 0.0 [get_ports $outputs]
    set_output_delay {*}$arrival -max 10.0 [get_ports $outputs]
}

source [file join $constraints crossings.tcl]
