set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/route.odb

# fill cells only, since the kit's decap cells break its Metal1 spacing rule
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(FLOW_DIR)/final_check.rpt

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# timing at the slow corner on extracted wires, after the database is written, since
# extraction drops the router's patches
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
# timing sees the extraction only once it has been read back as SPEF, and reads unloaded
# wires otherwise
source flow/kit_cuts.tcl
kit_cut_resistances $::env(TECH_LEF)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
