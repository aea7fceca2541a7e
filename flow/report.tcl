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
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup by clock; crossings and resets form the groups path delay and asynchronous
set groups [concat [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {asynchronous {path delay}}]
puts "setup by clock, [file rootname [file tail $::env(REPORT_SDC)]] mode"
puts [format "%-12s %10s %12s %10s" group "WNS (ns)" "TNS (ns)" failing]
foreach group $groups {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {![llength $worst]} {
        continue
    }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
    }
    puts [format "%-12s %10.3f %12.3f %10d" $group [get_property [lindex $worst 0] slack] $total $failing]
}
report_worst_slack -max
report_worst_slack -min

# worst paths
foreach group $groups {
    report_checks -path_group [list $group] -path_delay max -group_path_count 1 -format full -fields {fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
