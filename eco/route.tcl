source eco/load.tcl
read_db $::env(ECO_DIR)/trees.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the patch's nets lose their wires and are routed again; the rest keep theirs
set touched {}
foreach file {patch_nets.txt trees_nets.txt} {
    set stream [open $::env(ECO_DIR)/$file]
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend touched $net
        }
    }
    close $stream
}
set touched [lsort -unique $touched]

global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    # a net without a wire is marked for routing by joining one of its pins again; the
    # trees' cells and nets are kept from repairs and are opened for this alone
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
}
global_route -end_incremental
puts "route: [llength $touched] nets routed again"

detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(ECO_DIR)/route_antenna.rpt

write_db $::env(ECO_DIR)/route.odb
