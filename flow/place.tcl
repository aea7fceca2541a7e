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
read_db $::env(FLOW_DIR)/spares.odb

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

# entry blocks: the clock gates of a link's aligner entries, the flip-flops on their outputs and
# the read mux behind them stand in one region beside that link's lane receivers. The region is
# as large as its cells need at the placement density, found from their area here.
source flow/entry_block.tcl

# the register that a data pin takes its bit from, through synthesis's buffers
proc bit_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
        return [$net getName]
    }
    [$driver getInst] getName
}

set gap [expr {round(5.0 * $dbu)}]
set lane [expr {round(60.0 * $dbu)}]
set entry_cells {}
set tie_count 0
foreach link {a b} {
    set block_cells [entry_members $link]
    set gates [dict get $block_cells gates]
    set flops [dict get $block_cells flops]
    set mux [dict get $block_cells mux]
    set selects [dict get $block_cells selects]
    set members [concat [lmap name [dict keys $gates] {$block findInst $name}] $flops $mux [dict values $selects]]
    set area [area_of $members]

    # between the stack and the middle of the die, clear of a lane along the stack's edge that
    # the nets into its channels run in; without it Metal2 overflowed beside link B's stack, and
    # at 40 um the lane was still the die's most crowded column, where reset nets detoured
    set stack_left [$core xMax]
    set stack_right [$core xMin]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        if {[get_full_name [get_property [get_pins [$macro getName]/A_CLK] clocks]] ne "clk_lnk$link"} {
            continue
        }
        set stack_left [expr {min($stack_left, [[$macro getBBox] xMin])}]
        set stack_right [expr {max($stack_right, [[$macro getBBox] xMax])}]
    }
    if {$link eq "a"} {
        set left [expr {$stack_right + $lane}]
        set right [expr {$middle - $gap}]
    } else {
        set left [expr {$middle + $gap}]
        set right [expr {$stack_left - $lane}]
    }

    # the lane receivers take a band along the south edge over the span of the link's data pins,
    # as tall as their cells need at the density, and the region stands on it
    set lanes [lmap inst [$block getInsts] {
        if {![string match u_link_${link}.u_rx.g_lane* [$inst getName]]} continue
        set inst
    }]
    set pins [lmap bterm [$block getBTerms] {
        if {![string match lnk${link}_data* [$bterm getName]]} continue
        [lindex [$bterm getBPins] 0] getBBox
    }]
    set span [expr {([tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]) / double($dbu)}]
    set bottom [expr {[$core yMin] + round([area_of $lanes] / $::env(PLACE_DENSITY) / $span * $dbu)}]

    # rows upward until they hold the cells at the density, less the registers already set at
    # the channel mouths
    set needed [expr {$area / $::env(PLACE_DENSITY) * $dbu * $dbu}]
    set firm {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            lappend firm [$inst getBBox]
        }
    }
    set held 0.0
    set rows {}
    set grid_rows {}
    foreach row [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]] {
        lassign $row y row
        set box [$row getBBox]
        if {$y < $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        if {$held >= $needed} {
            break
        }
        set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        set free 1
        foreach cell $firm {
            if {[$cell yMin] == $y && [$cell xMax] > $left && [$cell xMin] < $right} {
                set width [expr {$width - (min($right, [$cell xMax]) - max($left, [$cell xMin]))}]
                set free 0
            }
        }
        set held [expr {$held + $width * double([$box dy])}]
        lappend rows $row
        if {$free} {
            lappend grid_rows $row
        }
    }
    set bottom [[[lindex $rows 0] getBBox] yMin]
    set top [[[lindex $rows end] getBBox] yMax]
    set region [odb::dbRegion_create $block entries_$link]
    odb::dbBox_create $region $left $bottom $right $top
    foreach inst $members {
        $region addInst $inst
    }

    # Inside the region the entries form a grid: each gate's flip-flops are one column, one bit
    # a row, so that the gate's subtree and its scan chain run straight up its column and each
    # bit's write broadcast and read mux along its row. Where the columns stand closer than a
    # flip-flop is wide, a bit takes two rows and neighbouring columns alternate between them;
    # the gate stands in its column's free place in the middle bit. Columns that do not fit
    # across the region go into further tiers above. Rows that hold registers set at a channel
    # mouth are left to them.
    set bits [lsort -unique -dictionary [lmap inst $flops {bit_source $inst}]]
    set count [dict size $gates]
    set flop_width [tcl::mathfunc::max {*}[lmap inst $flops {[$inst getMaster] getWidth}]]
    set gate_width [tcl::mathfunc::max {*}[lmap name [dict keys $gates] {[[$block findInst $name] getMaster] getWidth}]]
    set fitted 0
    for {set tiers 1} {$tiers <= $count && !$fitted} {incr tiers} {
        set columns [expr {($count + $tiers - 1) / $tiers}]
        set pitch [expr {($right - $left) / $columns}]
        foreach stagger {1 2} {
            if {$stagger * $pitch >= $flop_width + $gate_width && $tiers * $stagger * [llength $bits] <= [llength $grid_rows]} {
                set fitted 1
                break
            }
        }
    }
    if {!$fitted} {
        error "link $link: the region has no room for a grid of $count columns and [llength $bits] rows"
    }
    incr tiers -1
    set tier_rows [expr {[llength $grid_rows] / $tiers}]
    set origin [[$block getCoreArea] xMin]
    set index 0
    foreach gate [lsort -dictionary [dict keys $gates]] {
        set tier [expr {$index / $columns}]
        set column [expr {$index % $columns}]
        if {$tier % 2} {
            set column [expr {$columns - 1 - $column}]
        }
        incr index
        set x [expr {$left + $column * $pitch}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        set parity [expr {$stagger == 2 ? $column % 2 : 0}]
        set tied {}
        foreach inst [dict get $gates $gate] {
            set bit [lsearch -exact -sorted -dictionary $bits [bit_source $inst]]
            set row [lindex $grid_rows [expr {$tier * $tier_rows + $bit * $tier_rows / [llength $bits] + $parity}]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend entry_cells $inst
            set driver [[[$inst findITerm RESET_B] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} {
                lappend tied [list $bit $inst $row]
            }
        }

        # The entries have no reset, and their reset pins are tied high. One tie net for all of
        # them became a buffer tree of about 500 mm of wire a link once placed, so each eight
        # neighbouring pins of a column get a tie cell of their own, kept from the repairs.
        set tied [lsort -integer -index 0 $tied]
        for {set first 0} {$first < [llength $tied]} {incr first 8} {
            set name "entry_tie_${link}_[incr tie_count]"
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm L_HI] connect $net
            foreach entry [lrange $tied $first [expr {$first + 7}]] {
                set pin [[lindex $entry 1] findITerm RESET_B]
                $pin disconnect
                $pin connect $net
            }
            set row [lindex $tied [expr {min($first + 3, [llength $tied] - 1)}] 2]
            $tie setOrient [$row getOrient]
            $tie setLocation [expr {$x + $flop_width}] [[$row getBBox] yMin]
            $tie setPlacementStatus FIRM
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            $region addInst $tie
            lappend entry_cells $tie
        }
        set middle_bit [expr {[llength $bits] / 2}]
        if {$stagger == 2} {
            set row [lindex $grid_rows [expr {$tier * $tier_rows + $middle_bit * $tier_rows / [llength $bits] + 1 - $parity}]]
            set gate_x [expr {max($left, $x - $pitch + $flop_width)}]
        } else {
            set row [lindex $grid_rows [expr {$tier * $tier_rows + $middle_bit * $tier_rows / [llength $bits]}]]
            set gate_x [expr {$x + $flop_width}]
        }
        set gate_x [expr {$origin + (($gate_x - $origin + $site - 1) / $site) * $site}]
        set inst [$block findInst $gate]
        $inst setOrient [$row getOrient]
        $inst setLocation $gate_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend entry_cells $inst
    }
    puts [format "entries of link %s: %d gates, %d flip-flops, %d read mux cells, %d select registers, %.0f um2; region %.1f %.1f %.1f %.1f um (%.3f mm2); %d tiers of %d columns, %.2f um apart, %d rows a bit" \
        $link $count [llength $flops] [llength $mux] [dict size $selects] $area [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] \
        [expr {($right - $left) * double($top - $bottom) / $dbu / $dbu / 1e6}] $tiers $columns [expr {$pitch / double($dbu)}] $stagger]
}

# The gcells along the keep-out's inner edges straddle it and keep only part of their tracks. One
# at its corner overflowed with a link writer's cells against it, so cells keep one gcell away.
set die [$block getDieArea]
set gcell [expr {round(7.2 * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} {
        continue
    }
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {([$box xMax] + $gcell) / double($dbu)}] [expr {([$box yMax] + $gcell) / double($dbu)}]]
    puts [format "keep-out margin: cells keep %.1f um from the blockage at %.1f %.1f" [expr {$gcell / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the router's placer keeps every other cell out of a region, clock and repair buffers too, so
# the regions go once the entries are placed
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach inst $entry_cells {
    $inst setPlacementStatus PLACED
}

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

# a clock gate that drives scan flip-flops alone keeps them together on one chain, so that
# only the hop into the next gate's flip-flops crosses from one gated subtree to another
set gated {}
foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
    }]
    if {[llength $loads] && [llength [lmap inst $loads {if {[$inst findITerm SCD] ne "NULL"} continue; set inst}]] == 0} {
        foreach inst $loads {
            dict set gated [$inst getName] [$gate getName]
        }
    }
}

# a snake through bands of four rows, west to east in even bands
proc snake {members direction} {
    global band
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set row [expr {$direction * ($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set stitched 0
set chained 0
foreach {clock chains} $domains {
    set flops {}
    set groups {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set member [concat [location $inst] [list $inst]]
        if {[dict exists $gated [$inst getName]]} {
            dict lappend groups [dict get $gated [$inst getName]] $member
        } else {
            lappend flops $member
        }
    }
    set count [llength $chains]
    set total [expr {[llength $flops] + [tcl::mathop::+ 0 {*}[lmap {gate members} $groups {llength $members}]]}]
    set by_x [lsort -integer -index 0 $flops]

    # gated groups in the order of their gates from west to east, shared out evenly over the
    # chains; the other flip-flops fill each chain up to its share of the domain
    set gates [lmap gate [dict keys $groups] {list [lindex [location [$block findInst $gate]] 0] $gate}]
    set gates [lmap entry [lsort -integer -index 0 $gates] {lindex $entry 1}]

    # chains take the slices from west to east in the order of their scan_in pins
    set ranked {}
    foreach chain $chains {
        set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
        lappend ranked [list [[$pin getBBox] xMin] $chain]
    }
    set index 0
    set taken 0
    foreach entry [lsort -integer -index 0 $ranked] {
        set chain [lindex $entry 1]
        set own_gates [lrange $gates [expr {$index * [llength $gates] / $count}] [expr {($index + 1) * [llength $gates] / $count - 1}]]
        set share [expr {($index + 1) * $total / $count - $index * $total / $count}]
        foreach gate $own_gates {
            incr share [expr {-[llength [dict get $groups $gate]]}]
        }
        set members [lrange $by_x $taken [expr {$taken + max(0, $share) - 1}]]
        incr taken [llength $members]
        incr index

        # up the west half and back down the east half, then gate by gate, each group the other
        # way round from the one before, so that one group ends near where the next begins
        set half [expr {[llength $members] / 2}]
        set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] -1]]
        set reverse 0
        foreach gate $own_gates {
            set path [snake [dict get $groups $gate] 1]
            lappend order {*}[expr {$reverse ? [lreverse $path] : $path}]
            set reverse [expr {!$reverse}]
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
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "$chained of $scan_flops scan flip-flops are on a chain; the rest have no clock of their own domain"
}

# scan enable: a buffer tree of fanout 8, from groups of neighbouring flip-flops upward; it is
# kept from the repairs, which would otherwise rebuild it as long chains. Each mode holds
# scan_en constant, so the tree is never timed, and its leaves are the smallest buffer.
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    # the cut falls on a whole number of groups, so that every group but one is full
    set cut [expr {([llength $sorted] + $size - 1) / $size / 2 * $size}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]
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
    set buffer [$db findMaster [lindex {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 3) - 1}]]]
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

# tied pins: global placement buffered the tie nets of the flip-flops without reset into trees
# that crossed the die, with 3.5 ns of slew at their far ends; each such tree goes, and its pins
# are tied again in groups of at most eight neighbours, each from a tie cell at its centre
set tied {1 {} 0 {}}
set constant_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
        continue
    }
    set value [expr {$master eq "sg13g2_tiehi"}]
    set net [[$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set sinks {}
    set repeaters {}
    set pending [list [list $net $value]]
    while {[llength $pending]} {
        lassign [lindex $pending end] next level
        set pending [lrange $pending 0 end-1]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $load_master]} {
                set inverting [string match sg13g2_inv_* $load_master]
                set output [$load findITerm [expr {$inverting ? "Y" : "X"}]]
                lappend repeaters $load
                lappend pending [list [$output getNet] [expr {$level ^ $inverting}]]
            } else {
                lappend sinks [list $iterm $level]
            }
        }
    }
    if {![llength $repeaters] && [llength $sinks] <= 8} {
        continue
    }
    lappend constant_cells $inst {*}$repeaters
    # Pins are grouped where they stand. An SRAM's tied pins all lie on its pin edge, and taken
    # at the macro's centre they put their tie cells on its far side, whose nets then ran round
    # the stack and overflowed global routing at its ends (runs fifo1 and fifo5).
    foreach sink $sinks {
        lassign $sink iterm level
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [location [$iterm getInst]] x y
        }
        $iterm disconnect
        dict lappend tied $level [list $x $y $iterm]
    }
}
foreach inst $constant_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            odb::dbNet_destroy [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
set tie_cells 0
foreach level {1 0} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
    if {![llength [dict get $tied $level]]} {
        continue
    }
    foreach group [split_groups [dict get $tied $level] 8] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set name "tie_[incr tie_count]"
        set tie [odb::dbInst_create $block [$db findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $pin] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr tie_cells
    }
}
puts "tied pins: [llength [dict get $tied 1]] high and [llength [dict get $tied 0]] low on $tie_cells tie cells, [llength $constant_cells] cells of tie trees removed"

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
