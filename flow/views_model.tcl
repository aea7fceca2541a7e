set_thread_count $::env(VIEWS_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# port budgets in the constraints refer to the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the top derates the model's arcs with its own OCV, so the model is written without it
unset_timing_derate

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name edprx_$::env(VIEWS_CORNER) -cell_name edprx $::env(VIEWS_MODEL)
