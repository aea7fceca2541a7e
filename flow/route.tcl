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
source flow/kit_cuts.tcl
kit_cut_resistances $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# global routing on Metal2 to Metal5, with Metal1 for pin access only; the lower layers keep
# a reserve for the cells' pins and the detailed router's detours
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Clock and reset tree nets whose pins span ROUTE_FIRST_SPAN or more route ahead of the signal
# nets, at most half as long again as that span; the tools' hook sets the limit. Routed with the
# rest, reset legs in the lane beside link B's stack gave way at its channel mouths and ran round
# the banks at up to 3.1 times their span, and with those legs first a clock leaf net across
# link B's bank 0 went round the stack, 1,584 um for 242, and read 194 ps of slew at its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![regexp {^reset_(tree|port)_} [$net getName]]} {
        continue
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$span >= $::env(ROUTE_FIRST_SPAN)} {
        dict set first_nets [$net getName] [format %.1f [expr {1.5 * $span}]]
    }
}
source $::env(ROUTE_FIRST_HOOK)
puts "[dict size $first_nets] clock and reset nets route first"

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
repair_design -max_wire_length $::env(ROUTE_MAX_WIRE)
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

# An SRAM clock pin that leads its domain's latest register by more than the skew limit less
# a margin gets buffers ahead of it, one at a time, timed on the extracted wires at the slow
# corner without the derates, as the specification's insertion check reads them. The clock tree
# stage balances on placement's estimate: on the layout of run final4 the read ports of the two
# marker banks took the core clock at 1.394 and 1.419 ns and the latest read channel register at
# 2.013 ns, 0.618 ns apart against the limit of 0.6 ns, while the marker banks' read paths had
# 0.83 ns of setup slack. Their input hold is repaired below with the rest.
proc clock_arrivals {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend macros [list [get_full_name $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    list [tcl::mathfunc::max {*}$registers] $macros
}
proc delay_clock_pin {name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set buffer_name clock_trim_[incr ::clock_trim_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${buffer_name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $iterm connect $output
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
set clock_trim_count 0
unset_timing_derate
foreach clock {clk_core clk_lnka clk_lnkb clk_reg} {
    for {set round 1} {$round <= 4} {incr round} {
        lassign [clock_arrivals $clock] latest macros
        set floor [expr {$latest - $::env(CLOCK_SKEW_LIMIT) + $::env(CLOCK_TRIM_MARGIN)}]
        set early [lmap macro $macros {
            if {[lindex $macro 1] >= $floor} continue
            set macro
        }]
        foreach macro $early {
            puts [format "%s round %d: %s at %.3f ns, latest register %.3f ns" $clock $round {*}$macro $latest]
            delay_clock_pin [lindex $macro 0]
        }
        if {![llength $early]} {
            break
        }
    }
}
set sram_trim_count $clock_trim_count

# The registers of one leaf net that the tree reaches before the domain's latest register less
# the skew limit and the margin take their clock through one more buffer ahead of the leaf
# driver; one round at a time, timed as above. A tree cell of the weakest drive on the way to
# registers later than the domain's insertion budget less the margin takes drive 4. On run
# descr8's layout the core clock's registers took the clock from 1.469 ns to 2.198 ns, 0.729 ns
# apart, while the SRAM pins were within the limit, and link B's latest 2.701 ns against its
# budget of 2.7 ns: an inverter of drive 1 fed the root clock gate and put 0.25 ns on the tree.
proc leaf_arrivals {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set name [[$driver getInst] getName]
        if {[dict exists $leaves $name]} {
            lassign [dict get $leaves $name] low high
            set arrival_low [expr {min($low, $arrival)}]
            set arrival_high [expr {max($high, $arrival)}]
            dict set leaves $name [list $arrival_low $arrival_high]
        } else {
            dict set leaves $name [list $arrival $arrival]
        }
    }
    return $leaves
}
proc tree_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_(1|2|4|8|16)$} [[$inst getMaster] getName]
}
proc delay_leaf {inst} {
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set net [$input getNet]
    set buffer_name clock_trim_[incr ::clock_trim_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $buffer_name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${buffer_name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $input connect $output
    $inst setDoNotTouch $kept
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
proc size_up {inst} {
    set count 0
    while {$inst ne "NULL"} {
        if {[regexp {^(sg13g2_(?:buf|inv))_1$} [[$inst getMaster] getName] -> family]} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster ${family}_4]
            $inst setDoNotTouch $kept
            incr count
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            break
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    incr ::leaf_sized $count
    return $count
}
set leaf_delayed 0
set leaf_sized 0
foreach {clock budget} {clk_core 3.0 clk_lnka 2.7 clk_lnkb 2.7 clk_reg 2.7} {
    for {set round 1} {$round <= 4} {incr round} {
        set leaves [leaf_arrivals $clock]
        set latest [tcl::mathfunc::max {*}[lmap {name range} $leaves {lindex $range 1}]]
        set floor [expr {$latest - $::env(CLOCK_SKEW_LIMIT) + $::env(CLOCK_TRIM_MARGIN)}]
        set ceiling [expr {$budget - $::env(CLOCK_TRIM_MARGIN)}]
        set changed 0
        dict for {name range} $leaves {
            lassign $range low high
            set inst [[ord::get_db_block] findInst $name]
            if {![tree_repeater $inst]} {
                continue
            }
            if {$high > $ceiling} {
                incr changed [size_up $inst]
            } elseif {$low < $floor && $high < $latest - 0.15} {
                # a buffer of drive 2 adds about 0.1 ns, so a leaf near the latest keeps its place
                delay_leaf $inst
                incr leaf_delayed
                incr changed
            }
        }
        puts [format "%s round %d: registers %.3f to %.3f ns, %d leaves changed" $clock $round \
            [tcl::mathfunc::min {*}[lmap {name range} $leaves {lindex $range 0}]] $latest $changed]
        if {!$changed} {
            break
        }
    }
}
puts "clock trim: $leaf_delayed leaves delayed, $leaf_sized tree cells sized up"
source constraints/boundary.tcl
puts "clock trim: $sram_trim_count buffers ahead of SRAM clock pins"

# The core's reset tree shares the core clock's insertion budget of 3.0 ns, and in shift mode
# it runs from the reset port through the bypass multiplexer; on the extracted wires with the
# kit's cut resistances it took 3.076 ns there, its repeaters 0.14 to 0.28 ns a stage at the
# slow corner. The trees named in RESET_STRONG_TREES take the kit's strongest buffer for their
# repeaters and cluster buffers, before the clusters are padded below; the link and register
# trees stay within 1.6 ns of their 2.7 ns budgets and keep theirs.
set strong_patterns {}
foreach clock $::env(RESET_STRONG_TREES) {
    set port [dict get {clk_core rst_core_n clk_lnka rst_lnka_n clk_lnkb rst_lnkb_n clk_reg rst_reg_n} $clock]
    lappend strong_patterns reset_tree_${clock}_* reset_port_${port}_*
}
set strong_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        continue
    }
    foreach pattern $strong_patterns {
        if {[string match $pattern [$inst getName]]} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
            $inst setDoNotTouch $kept
            incr strong_count
            break
        }
    }
}
puts "reset trees: $strong_count buffers of $::env(RESET_STRONG_TREES) now the strongest buffer"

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
# The clock tree stage repaired hold on placement parasitics, and on release 2.0's final layout
# 1,117 of its hold cells stood where hold kept the margin without them. A hold cell whose
# paths keep the margin and HOLD_SPARE more without its own delay, on these extracted wires at
# either corner, is taken out, and the hold repair below puts back any that a path still needs.
set spare_hold {}
set merged {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]] || [dict exists $merged [$input getName]]} {
        continue
    }
    set output_pin [get_pins [$inst getName]/X]
    set input_pin [get_pins [$inst getName]/A]
    set slack [get_property $output_pin slack_min]
    if {$slack eq ""} {
        continue
    }
    set delay [expr {max([get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise], \
        [get_property $output_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}]
    if {$slack - $delay < $::env(HOLD_MARGIN) + $::env(HOLD_SPARE)} {
        continue
    }
    set loads [llength [lmap iterm [concat [$input getITerms] [$output getITerms]] {if {![$iterm isInputSignal]} continue; set iterm}]]
    if {$loads - 1 > 8} {
        continue
    }
    dict set merged [$input getName] 1
    dict set merged [$output getName] 1
    lappend spare_hold [$inst getName]
}
if {[llength $spare_hold]} {
    remove_buffers [get_cells $spare_hold]
}
puts "hold cells with hold slack to spare: [llength $spare_hold] removed"

repair_design -max_wire_length $::env(ROUTE_MAX_WIRE) -slew_margin 60 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# cells that the repairs left larger than their paths need are sized down, keeping the same
# setup slack in hand; on release 2.0's routing stage this gave back 6,935 um2
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)
repair_design -max_wire_length $::env(ROUTE_MAX_WIRE) -slew_margin 60 -cap_margin 10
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
