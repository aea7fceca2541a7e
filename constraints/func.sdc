# clocks
create_clock -name clk_core -period 6.25 [get_ports clk_core]
set_clock_uncertainty -setup 0.1875 [get_clocks clk_core]

# 135 MHz with down-spread, so 7.407 ns is the shortest link period
create_clock -name clk_lnka -period 7.407 [get_ports clk_lnka]
set_clock_uncertainty -setup 0.2222 [get_clocks clk_lnka]

create_clock -name clk_lnkb -period 7.407 [get_ports clk_lnkb]
set_clock_uncertainty -setup 0.2222 [get_clocks clk_lnkb]

create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]

set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: clock gates follow their enables, resets come from the synchronizers
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flip-flops take their D input
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints boundary.tcl]

# link inputs, held to the window at the pin because the data are forwarded with the clock
set_input_delay -clock clk_lnka -min 0.4 [get_ports lnka_data*]
set_input_delay -clock clk_lnka -max 3.3 [get_ports lnka_data*]
set_input_delay -clock clk_lnkb -min 0.4 [get_ports lnkb_data*]
set_input_delay -clock clk_lnkb -max 3.3 [get_ports lnkb_data*]

# pixel output, from the mean clock arrival at the port registers
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]
set_input_delay {*}$core -max 3.1 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data* pix_sof pix_sol pix_eol pix_eof}]
set_output_delay {*}$core -min 0.0 $pixel_outputs
set_output_delay {*}$core -max 2.8 $pixel_outputs

# register port
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0.0 $register_inputs
set_input_delay {*}$register -max 8.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$register -min 0.0 $register_outputs
set_output_delay {*}$register -max 9.0 $register_outputs

# scan ports, a quarter of the period of the chain's clock
foreach {clock first last} {clk_lnka 0 5 clk_lnkb 6 11 clk_core 12 14 clk_reg 15 15} {
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set arrival [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    }
}

source [file join $constraints crossings.tcl]
