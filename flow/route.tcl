set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/cts.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# global routing on Metal2 to Metal5, with Metal1 for pin access only; the lower layers keep
# a reserve for the cells' pins and the detailed router's detours
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# detailed routing starts only from a global route without overflow; the router writes its
# congestion report only when some gcell edge overflows
set congestion $::env(FLOW_DIR)/route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 200 -verbose
if {[file exists $congestion]} {
    error "global route overflows, see $congestion"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes, then route the changed nets again; a net over 600 um long gets
# repeaters, since the core's read address nets into the channels ran 1.5 mm from one small
# driver and read 0.5 ns later at sign-off than here
repair_design -max_wire_length 600
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# antenna diodes on the global routes, which leaves bridges to the detailed router
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

detailed_route -verbose 1

# repair on extracted wires, where the macros' input hold reads up to 0.2 ns worse than on
# global routes, and route the changed nets again; timing sees the extraction only once it
# has been read back as SPEF
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(FLOW_DIR)/route.spef

# Sign-off reads the kit's nominal rules with their capacitance times 1.12 at the slow corner
# and 0.88 at the fast one. Read at nominal, the core's read address nets into link A's channel
# met setup here and missed it by 0.17 ns at sign-off, so each corner reads its own scaled copy.
proc read_extraction {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    set root [file rootname $spef]
    puts [exec python3 flow/scale_spef.py $spef ${root}_slow.spef 1.12]
    puts [exec python3 flow/scale_spef.py $spef ${root}_fast.spef 0.88]
    read_spef -corner slow ${root}_slow.spef
    read_spef -corner fast ${root}_fast.spef
}
read_extraction $rules $spef
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# the reset trees' clusters are padded again on the extracted wires, which are faster than
# placement's estimate on the long branches
source flow/reset_pad.tcl
set pad_count 0
pad_reset_trees [reset_clusters] $::env(RESET_ECO_WINDOW) "extracted wires" 1
puts "reset trees: $pad_count pad cells added on extracted wires"
set pin_pad_count 0
set early_pins [pad_reset_pins [reset_clusters] $::env(RESET_PIN_WINDOW)]
puts "reset trees: $early_pins early pins padded with $pin_pad_count cells"

# sign-off's slow corner reads long wires from small drivers up to 0.5 ns later than this
# extraction, so the last repair keeps setup slack in hand and holds slews to 40% of their
# limit (1 ns) and loads to 90%, also after the hold cells, which had left two nets 3% over
# their load limit
repair_design -max_wire_length 600 -slew_margin 60 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design -max_wire_length 600 -slew_margin 60 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_DIR)/route_antenna.rpt

read_extraction $rules $spef
report_worst_slack -max
report_worst_slack -min
report_tns
pad_reset_trees [reset_clusters] 1e9 "routed"
dict for {tree spread} $::reset_spread {
    if {$spread > $::env(RESET_SKEW_LIMIT)} {
        error [format "%s: clusters spread over %.3f ns on the routed wires, over %.1f ns" $tree $spread $::env(RESET_SKEW_LIMIT)]
    }
}

write_db $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def

# Shift-mode hold on the scan hops from one clock subtree into another: the scan flip-flops
# whose scan input comes from a flip-flop behind another clock gate, or behind none. With the
# test inputs held as in shift, the hold checks are those of the shift constraints, since hold
# does not depend on the period.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
proc subtree {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
            return [$cell getName]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            return [$cell getName]
        }
        set net [$input getNet]
    }
    return port
}
set hops {}
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    set net [$scan_input getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL" \
        && [[$driver getInst] findITerm A] ne "NULL"} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set from [subtree [$driver getInst]]
    set to [subtree $inst]
    if {$from eq $to} {
        continue
    }
    set clock [get_full_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
    dict lappend hops $clock [$inst getName]
}
puts "scan hops between clock subtrees, shift mode, hold slack (ns)"
puts [format "%-10s %6s %10s %10s" domain hops slow fast]
dict for {clock names} $hops {
    set worst {}
    foreach corner {slow fast} {
        set slacks [lmap name $names {
            set path [find_timing_paths -to [get_pins $name/SCD] -path_delay min -corner $corner]
            if {![llength $path]} continue
            get_property [lindex $path 0] slack
        }]
        if {[llength $slacks] < [llength $names]} {
            lappend worst untimed
        } else {
            lappend worst [format "%+.3f" [tcl::mathfunc::min {*}$slacks]]
        }
    }
    puts [format "%-10s %6d %10s %10s" $clock [llength $names] {*}$worst]
}
