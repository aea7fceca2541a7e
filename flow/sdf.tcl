set_thread_count $::env(CHECK_THREADS)

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) $::env(SRAM_FAST_LIBS)] {
    read_liberty -corner fast $lib
}
read_def $::env(SDF_DEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# one extraction serves both corners, since the kit gives one set of extraction rules
read_spef -corner slow $::env(SDF_SPEF)
read_spef -corner fast $::env(SDF_SPEF)

write_sdf -corner slow -divider . $::env(SDF_DIR)/slow.sdf
write_sdf -corner fast -divider . $::env(SDF_DIR)/fast.sdf
