# asynchronous inputs: each lands on a reset or lock synchronizer, so only its skew across the
# bits that sample it matters; it is bounded like a crossing, without a hold check
set asynchronous [get_ports {rst_core_n rst_lnka_n rst_lnkb_n rst_reg_n lnka_lock lnkb_lock}]
set_max_delay 6.0 -ignore_clock_latency -from $asynchronous
# no hold check on an asynchronous input
set_false_path -hold -from $asynchronous

# every path into a synchronizer's first stage comes from another clock or an asynchronous
# input; 6.0 ns keeps the bits of a Gray pointer within one sample of each other
set first_stages [get_pins -hierarchical *sync_q1*/D]
set_max_delay 6.0 -ignore_clock_latency -to $first_stages
# no hold check into a first stage
set_false_path -hold -to $first_stages

# a register channel's held words are stable while the level that qualifies them passes a
# synchronizer, so they get the synchronizers' bound toward every other clock
set control_words [get_cells -hierarchical *ctl_held*]
set_max_delay 6.0 -ignore_clock_latency -from $control_words -to [get_clocks {clk_core clk_lnka clk_lnkb}]
# no hold check on a held control word
set_false_path -hold -from $control_words -to [get_clocks {clk_core clk_lnka clk_lnkb}]

# status words are held in the core and the links and read on the register clock
set status_words [get_cells -hierarchical *sts_held*]
set_max_delay 6.0 -ignore_clock_latency -from $status_words -to [get_clocks clk_reg]
# no hold check on a held status word
set_false_path -hold -from $status_words -to [get_clocks clk_reg]
