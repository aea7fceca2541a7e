set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# sources
set params {}
foreach assignment $::env(RTL_PARAMS) {
    lappend params -parameter $assignment
}
read_rtl -top $top {*}$params $::env(RTL_FILES)

# registers pair by name with the RTL for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# every module stays as a group of cells, so that the area table can be split by unit
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
write_register_record -flat $out/registers.tsv
