set_thread_count $::env(CHECK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# fill, taps and decaps carry no logic
write_verilog $::env(NETLIST_FILE)
