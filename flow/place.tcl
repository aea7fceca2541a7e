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
read_db $::env(FLOW_DIR)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops: every register takes the kit's scan twin under its own name
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
global_connect
puts "scan flip-flops: $swapped"

# constraints are read after the swap, which would drop the exceptions on the old registers
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)

# the flow leaves the test inputs free, so that their nets are buffered like any other
# and the scan paths are repaired too; each mode's constraints hold them at sign-off
unset_case_analysis [get_ports {scan_en scan_mode}]

# registers at the SRAM pins: the read data allow only 64 fF, so each bank's capture, address,
# enable and write data flip-flops are set in the rows along its pin edge, in the order of the
# pins, and the transport registers behind the capture ones at the channel's mouth
proc spread {wanted widths low high} {
    set placed {}
    set cursor $low
    foreach x $wanted width $widths {
        set cursor [expr {max($x, $cursor)}]
        lappend placed $cursor
        set cursor [expr {$cursor + $width}]
    }
    set limit $high
    for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
        set x [expr {min([lindex $placed $i], $limit - [lindex $widths $i])}]
        lset placed $i $x
        set limit $x
    }
    return $placed
}

proc place_rows {entries low high first direction} {
    global block site step row_orients
    set total 0
    foreach entry $entries {
        incr total [lindex $entry 2]
    }
    set rows [expr {int(ceil($total / (0.8 * ($high - $low))))}]
    for {set row 0} {$row < $rows} {incr row} {
        set members {}
        for {set i $row} {$i < [llength $entries]} {incr i $rows} {
            lappend members [lindex $entries $i]
        }
        set wanted [lmap entry $members {expr {[lindex $entry 0] - [lindex $entry 2] / 2}}]
        set widths [lmap entry $members {lindex $entry 2}]
        set y [expr {$first + $direction * $row * $step}]
        set origin [[$block getCoreArea] xMin]
        set cursor [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        foreach entry $members x [spread $wanted $widths $low $high] {
            set inst [lindex $entry 1]
            set x [expr {max($cursor, $origin + (($x - $origin + $site - 1) / $site) * $site)}]
            $inst setOrient [dict get $row_orients $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set cursor [expr {$x + [lindex $entry 2]}]
        }
    }
    return $rows
}

set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set step [expr {round(3.78 * $dbu)}]
set halo [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set pinned {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set found {}
    set transport {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $macro} {
                lappend others [$other getInst]
            }
        }
        if {[llength $others] > 4} {
            continue
        }
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        foreach inst $others {
            if {![[$inst getMaster] isSequential] || [dict exists $pinned [$inst getName]]} {
                continue
            }
            dict set pinned [$inst getName] 1
            lappend found [list $pin_x $inst [[$inst getMaster] getWidth]]
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach load [[[$inst findITerm Q] getNet] getITerms] {
                set next [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [[$next getMaster] isSequential] && ![dict exists $pinned [$next getName]]} {
                    dict set pinned [$next getName] 1
                    lappend transport [list $pin_x $next [[$next getMaster] getWidth]]
                }
            }
        }
    }

    # rows step away from the pin edge, downward for R0 and upward for MX
    set box [$macro getBBox]
    set low [expr {max([$core xMin], [$box xMin])}]
    set high [expr {min([$core xMax], [$box xMax])}]
    if {[$macro getOrient] eq "R0"} {
        set first [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $step - 1) * $step}]
        set direction -1
    } else {
        set first [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $step - 1) / $step) * $step}]
        set direction 1
    }
    set rows [place_rows [lsort -integer -index 0 $found] $low $high $first $direction]

    # transport registers just outside the channel's mouth, beside the pin rows
    set width 0
    foreach entry $transport {
        incr width [lindex $entry 2]
    }
    set window [expr {int($width / (2 * $rows * 0.8)) + $site}]
    if {[$box xMin] < $middle} {
        set low [expr {[$box xMax] + $halo}]
        set high [expr {$low + $window}]
    } else {
        set high [expr {[$box xMin] - $halo}]
        set low [expr {$high - $window}]
    }
    set entries [lmap entry [lsort -integer -index 0 $transport] {lreplace $entry 0 0 $low}]
    place_rows $entries $low $high $first $direction

    # the channel itself is kept for these registers: other logic there would route round the stack
    set far [expr {[$macro getOrient] eq "R0" ? [$core yMin] : [$core yMax]}]
    foreach other [$block getInsts] {
        if {$other eq $macro || ![[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
            continue
        }
        if {$direction < 0 && [$other_box yMax] <= [$box yMin]} {
            set far [expr {max($far, [$other_box yMax])}]
        } elseif {$direction > 0 && [$other_box yMin] >= [$box yMax]} {
            set far [expr {min($far, [$other_box yMin])}]
        }
    }
    set edge [expr {$direction < 0 ? [$box yMin] : [$box yMax]}]
    set far [expr {$edge + $direction * min(abs($far - $edge), round(90.0 * $dbu))}]
    create_blockage -soft -region [list [expr {[$box xMin] / double($dbu)}] [expr {min($edge, $far) / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {max($edge, $far) / double($dbu)}]]
    puts "[$macro getName]: [llength $found] registers at its pins in $rows rows, [llength $transport] transport registers"
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains, stitched by location inside each clock domain
set domains {
    clk_lnka {0 1 2 3 4 5}
    clk_lnkb {6 7 8 9 10 11}
    clk_core {12 13 14}
    clk_reg {15}
}
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    $bterm getNet
}

set band [expr {round(4 * 3.78 * [$block getDbUnitsPerMicron])}]
set stitched 0
set chained 0
foreach {clock chains} $domains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops [concat [location $inst] [list $inst]]
        }
    }
    set count [llength $chains]
    set slice [expr {int(ceil([llength $flops] / double($count)))}]
    set by_x [lsort -integer -index 0 $flops]

    # chains take the slices from west to east in the order of their scan_in pins
    set ranked {}
    foreach chain $chains {
        set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
        lappend ranked [list [[$pin getBBox] xMin] $chain]
    }
    set index 0
    foreach entry [lsort -integer -index 0 $ranked] {
        set chain [lindex $entry 1]
        set members [lrange $by_x [expr {$index * $slice}] [expr {($index + 1) * $slice - 1}]]
        incr index

        # up the west half and back down the east half, in bands of four rows
        set half [expr {[llength $members] / 2}]
        set order {}
        foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
            set keyed {}
            foreach member $part {
                lassign $member x y inst
                set row [expr {$direction * ($y / $band)}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $key $inst]
            }
            foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
                lappend order [lindex $entry 2]
            }
        }

        # a chain must not end on a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        while {[string match *sync_q1* [[lindex $order $last] getName]]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_chain_${chain}_[incr stitched]"]
            }
            set previous [$q getNet]
        }

        # the scan output was tied low in the netlist
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                set driver [[lindex [$tied getITerms] 0] getInst]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
            }
        }

        # in functional mode the chain's last flip-flop carries data that can stay unknown for
        # microseconds after reset, so the scan output is gated low by scan_mode, as the RTL
        # ties it low
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [port_net $block scan_mode]
        [$gate findITerm X] connect [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out connect [[$gate findITerm X] getNet]
        set box [$inst getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        incr chained [llength $order]
        puts "scan chain $chain ($clock): [llength $order] flip-flops"
    }
}
if {$chained != $swapped} {
    error "$chained of $swapped scan flip-flops are on a chain; the rest have no clock of their own domain"
}

# scan enable: a buffer tree of fanout 8, from groups of neighbouring flip-flops upward; it is
# kept from the repairs, which would otherwise rebuild it as long chains
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

set loads {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    # clock gates keep their test enable on scan_mode, as the RTL drives it
    if {$enable ne "NULL" && [[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        lappend loads [concat [location $inst] [list $enable]]
    }
}
set level 0
set tree {}
while {[llength $loads] > 1} {
    incr level
    set buffer [$db findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3) - 1}]]]
    set next {}
    set index 0
    foreach group [split_groups $loads 8] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set name "scan_en_tree_${level}_[incr index]"
        set driver [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$driver findITerm X] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend tree $name
        lappend next [list $x $y [$driver findITerm A]]
    }
    puts "scan enable tree level $level: [llength $next] buffers"
    set loads $next
}
[lindex $loads 0 2] connect [port_net $block scan_en]
global_connect

# the root stays free, so that the port gets its buffer and the wire to the root its repair
set_dont_touch [get_cells [lrange $tree 0 end-1]]
set_dont_touch [get_nets [lmap name $tree {string cat $name _net}]]

# ports, ties and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement

# timing repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_DIR)/place_check.rpt

write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
