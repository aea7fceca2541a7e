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
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
proc um {value} {
    expr {round($value * $::dbu)}
}

# the group: two rows of equal width, flip-flops and the reset tie below, gates and their ties above
set lower_row {flop_0 sg13g2_sdfrbp_1 flop_1 sg13g2_sdfrbp_1 tiehi sg13g2_tiehi}
set upper_row {
    nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2 nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2 tielo_0 sg13g2_tielo
    inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 tielo_1 sg13g2_tielo
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 tielo_2 sg13g2_tielo
}
# each tie holds exactly eight inputs, the kit's fanout limit
set ties {
    tielo_0 {nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B nor2_1 A nor2_1 B}
    tielo_1 {inv_0 A inv_1 A aoi21 A1 aoi21 A2 aoi21 B1 oai21 A1 oai21 A2 oai21 B1}
    tielo_2 {mux2 A0 mux2 A1 mux2 S xor2 A xor2 B buf4 A flop_0 D flop_1 D}
    tiehi {flop_0 RESET_B flop_1 RESET_B}
}
proc row_width {row} {
    global db
    set width 0
    foreach {name master} $row {
        incr width [[$db findMaster $master] getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]
set step [[lindex [$block getRows] 0] getSite]
set row_height [$step getHeight]
set site_width [$step getWidth]
set group_height [expr {2 * $row_height}]
set group_area 0.0
foreach {name master} [concat $lower_row $upper_row] {
    set group_area [expr {$group_area + [[$db findMaster $master] getWidth] * double([[$db findMaster $master] getHeight])}]
}
set group_area [expr {$group_area / $dbu / $dbu}]

# domains and their share of the cells: a combinational cell belongs to the first register that
# the walk back from the register inputs reaches it from
set domains {clk_lnka lnka clk_lnkb lnkb clk_core core clk_reg reg}
set owner {}
foreach {clock domain} $domains {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        dict set owner [$inst getName] $domain
    }
}
set pending {}
dict for {name domain} $owner {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [list [$iterm getNet] $domain]
        }
    }
}
while {[llength $pending]} {
    lassign [lindex $pending end] net domain
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $owner [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
    }
    dict set owner [$inst getName] $domain
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [list [$iterm getNet] $domain]
        }
    }
}
set domain_area {lnka 0.0 lnkb 0.0 core 0.0 reg 0.0}
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set total_area [expr {$total_area + $area}]
    if {[dict exists $owner [$inst getName]]} {
        dict set domain_area [dict get $owner [$inst getName]] [expr {[dict get $domain_area [dict get $owner [$inst getName]]] + $area}]
    }
}

# groups by domain, in proportion to the cell area, with the register domain's floor, shared
# by largest remainder
set groups_total $::env(SPARE_GROUPS)
set floor_reg $::env(SPARE_REG_GROUPS)
set counts [dict create reg $floor_reg]
set rest [expr {$groups_total - $floor_reg}]
set shared [expr {[dict get $domain_area lnka] + [dict get $domain_area lnkb] + [dict get $domain_area core]}]
set remainders {}
set given 0
foreach domain {lnka lnkb core} {
    set exact [expr {$rest * [dict get $domain_area $domain] / $shared}]
    dict set counts $domain [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list [expr {$exact - int($exact)}] $domain]
}
foreach entry [lsort -real -decreasing -index 0 $remainders] {
    if {$given >= $rest} {
        break
    }
    dict incr counts [lindex $entry 1]
    incr given
}
foreach domain {lnka lnkb core reg} {
    puts [format "domain %-5s %10.0f um2 of cells, %5.1f%%, %d groups" $domain [dict get $domain_area $domain] \
        [expr {100.0 * [dict get $domain_area $domain] / $total_area}] [dict get $counts $domain]]
}

# floorplan objects: the keep-out, each link's stack and its channels, the link data pins
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    error "no keep-out blockage in the floorplan"
}
set halo [um 5.0]
set lane [um 60.0]
set pitch [um $::env(SPARE_PITCH)]
set gap [um 5.0]
set stacks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock [get_full_name [get_property [get_pins [$inst getName]/A_CLK] clocks]]
    dict lappend stacks [string range $clock end-3 end] $inst
}
if {[lsort [dict keys $stacks]] ne {lnka lnkb}} {
    error "expected the SRAM stacks of clk_lnka and clk_lnkb"
}

# a region is a list of boxes {x0 y0 x1 y1} in database units; the entry blocks are sized as
# the placement stage sizes them
source flow/entry_block.tcl
set regions {}
set channel_sites {}
set stack_boxes {}
foreach link {lnka lnkb} {
    set banks [lsort -integer -index 0 [lmap inst [dict get $stacks $link] {list [[$inst getBBox] yMin] $inst}]]
    set left [tcl::mathfunc::min {*}[lmap entry $banks {[[lindex $entry 1] getBBox] xMin}]]
    set right [tcl::mathfunc::max {*}[lmap entry $banks {[[lindex $entry 1] getBBox] xMax}]]
    set bottom [[[lindex $banks 0 1] getBBox] yMin]
    set top [[[lindex $banks end 1] getBBox] yMax]
    dict set stack_boxes $link [list $left $bottom $right $top]

    # channels: the gaps between banks; a channel is as long as the narrower bank beside it, which
    # is the marker bank in the last one
    foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
        set lower_box [[lindex $lower 1] getBBox]
        set upper_box [[lindex $upper 1] getBBox]
        if {[$upper_box yMin] - [$lower_box yMax] < [um 20.0]} {
            continue
        }
        set x0 [expr {max([$lower_box xMin], [$upper_box xMin])}]
        set x1 [expr {min([$lower_box xMax], [$upper_box xMax])}]
        set y [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]
        if {[string match *256x16* [[[lindex $upper 1] getMaster] getName]] || [string match *256x16* [[[lindex $lower 1] getMaster] getName]]} {
            set places [list [expr {($x0 + $x1) / 2}]]
        } else {
            set places [list [expr {$x0 + ($x1 - $x0) / 4}] [expr {$x0 + 3 * ($x1 - $x0) / 4}]]
        }
        foreach x $places {
            lappend channel_sites [list $link $x $y] [list core $x $y]
        }
    }

    # the south band under the stack, from the keep-out or the middle out to the die edge, as
    # tall as the lane receivers need at the density over the link's data pins; above it the
    # entry block between the lane beside the stack and the middle, as tall as the aligner needs
    set pins [lmap bterm [$block getBTerms] {
        if {![string match ${link}_data* [$bterm getName]]} continue
        [lindex [$bterm getBPins] 0] getBBox
    }]
    set span [expr {[tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]}]
    set lanes [lmap inst [$block getInsts] {
        if {![string match u_link_[string index $link end].u_rx.g_lane* [$inst getName]]} continue
        set inst
    }]
    set cells [entry_members [string index $link end]]
    set members [concat [lmap name [dict keys [dict get $cells gates]] {$block findInst $name}] \
        [dict get $cells flops] [dict get $cells mux] [dict values [dict get $cells selects]]]
    set lane_area [expr {[area_of $lanes] * $dbu * $dbu}]
    set align_area [expr {[area_of $members] * $dbu * $dbu}]
    set band_top [expr {[$core yMin] + round($lane_area / $::env(PLACE_DENSITY) / $span)}]
    if {$link eq "lnka"} {
        set south [list [$keepout xMax] [$core yMin] [expr {$middle - $gap}] $band_top]
        set entry_left [expr {$right + $lane}]
        set entry_right [expr {$middle - $gap}]
    } else {
        set south [list [expr {$middle + $gap}] [$core yMin] [$core xMax] $band_top]
        set entry_left [expr {$middle + $gap}]
        set entry_right [expr {$left - $lane}]
    }
    set entry_top [expr {$band_top + round($align_area / $::env(PLACE_DENSITY) / ($entry_right - $entry_left))}]

    # the write side and the unpacker stand beside the narrower marker bank and above the stack,
    # one grid pitch up
    set marker_bottom [[[lindex $banks end 1] getBBox] yMin]
    if {$link eq "lnka"} {
        set stack_end [list [$core xMin] $marker_bottom [expr {$right + $lane}] [expr {$top + $pitch}]]
    } else {
        set stack_end [list [expr {$left - $lane}] $marker_bottom [$core xMax] [expr {$top + $pitch}]]
    }
    dict set regions $link [list $south [list $entry_left $band_top $entry_right $entry_top] $stack_end]
    dict set entry_tops $link $entry_top
    puts [format "%s: lane band to %.1f um, entry block to %.1f um, aligner %.0f um2" $link [expr {$band_top / double($dbu)}] [expr {$entry_top / double($dbu)}] [expr {$align_area / $dbu / $dbu}]]
}

# the register bank and the far ends of every domain's register channel stand at the west edge
# above link A's stack end; the core's word FIFO, gearbox and output stage in the north band
# beside it and above link B's stack end
lassign [dict get $stack_boxes lnka] a_left a_bottom a_right a_top
lassign [dict get $stack_boxes lnkb] b_left b_bottom b_right b_top
set register_box [list [$core xMin] [expr {$a_top + $pitch}] [expr {$a_right + $lane}] [$core yMax]]
set north_bottom [tcl::mathfunc::max {*}[dict values $entry_tops]]
dict set regions reg [list $register_box]
dict set regions core [list [list [lindex $register_box 2] $north_bottom [$core xMax] [$core yMax]] \
    [list [expr {$b_left - $lane}] [expr {$b_top + $pitch}] [$core xMax] $north_bottom]]

# places to keep clear: the lane beside each stack, and a band along each clock and reset
# port's way into the die
set clear {}
lappend clear [list $a_right $a_bottom [expr {$a_right + $lane}] $a_top]
lappend clear [list [expr {$b_left - $lane}] $b_bottom $b_left $b_top]
set trunk [um 20.0]
foreach bterm [$block getBTerms] {
    if {![regexp {^(clk|rst)_} [$bterm getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]} {
        lappend clear [list [expr {$x - $trunk}] [$core yMin] [expr {$x + $trunk}] [$core yMax]]
    } else {
        lappend clear [list [$core xMin] [expr {$y - $trunk}] [$core xMax] [expr {$y + $trunk}]]
    }
}

# sites on a grid over a region's boxes: each box takes a share of the count by its area, in
# rows as far apart as its sites in a row
proc lattice {boxes count} {
    set areas [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        expr {double($x1 - $x0) * ($y1 - $y0)}
    }]
    set total [tcl::mathop::+ {*}$areas]
    set shares {}
    set given 0
    set remainders {}
    foreach area $areas index [lsearch -all $areas *] {
        set exact [expr {$count * $area / $total}]
        lappend shares [expr {int($exact)}]
        incr given [expr {int($exact)}]
        lappend remainders [list [expr {$exact - int($exact)}] $index]
    }
    foreach entry [lsort -real -decreasing -index 0 $remainders] {
        if {$given >= $count} {
            break
        }
        lset shares [lindex $entry 1] [expr {[lindex $shares [lindex $entry 1]] + 1}]
        incr given
    }
    set sites {}
    foreach box $boxes share $shares {
        if {$share == 0} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set rows [expr {max(1, min($share, round(sqrt($share * double($y1 - $y0) / ($x1 - $x0)))))}]
        for {set row 0} {$row < $rows} {incr row} {
            set in_row [expr {$share / $rows + ($row < $share % $rows ? 1 : 0)}]
            for {set column 0} {$column < $in_row} {incr column} {
                lappend sites [list [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $in_row)}] \
                    [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]]
            }
        }
    }
    return $sites
}

# every domain's register channel end takes one group in the register region
set sites {}
foreach entry $channel_sites {
    lassign $entry domain x y
    lappend sites [list $domain $x $y channel]
}
lassign $register_box r0 r1 r2 r3
set ends {lnka lnkb core}
foreach domain $ends index {1 3 5} {
    lappend sites [list $domain [expr {$r0 + ($r2 - $r0) * $index / 6}] [expr {($r1 + $r3) / 2}] register]
}
foreach domain {lnka lnkb core reg} {
    set taken [llength [lsearch -all -index 0 $sites $domain]]
    set left_over [expr {[dict get $counts $domain] - $taken}]
    if {$left_over <= 0} {
        error "$domain: $taken groups in the channels and the register region leave none of its [dict get $counts $domain] for its region"
    }
    if {$domain eq "reg"} {
        # the register groups stand between the channel ends, in two rows
        set lattice [lattice [list [list $r0 $r1 $r2 [expr {($r1 + $r3) / 2}]] [list $r0 [expr {($r1 + $r3) / 2}] $r2 $r3]] $left_over]
    } else {
        set lattice [lattice [dict get $regions $domain] $left_over]
    }
    foreach site $lattice {
        lappend sites [list $domain {*}$site grid]
    }
}

# legal places: both rows of a group must be free over its width, inside the core, off the
# macros and clear of the lanes and trunks; a site moves to the nearest such place
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken_boxes {}
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 1
        }
    }
    return 0
}
proc row_holds {y x0 x1} {
    global rows
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach segment [dict get $rows $y] {
        lassign $segment left right
        if {$x0 >= $left && $x1 <= $right} {
            return 1
        }
    }
    return 0
}
proc legal_place {x y} {
    global core row_height site_width group_width group_height clear taken_boxes
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set base_x [expr {$origin_x + round(($x - $group_width / 2 - $origin_x) / double($site_width)) * $site_width}]
    set base_y [expr {$origin_y + round(($y - $group_height / 2 - $origin_y) / double($row_height)) * $row_height}]
    set best ""
    for {set dy 0} {$dy <= 40} {incr dy} {
        foreach sign_y [expr {$dy ? {1 -1} : {1}}] {
            set py [expr {$base_y + $sign_y * $dy * $row_height}]
            for {set dx 0} {$dx <= 200} {incr dx} {
                foreach sign_x [expr {$dx ? {1 -1} : {1}}] {
                    set px [expr {$base_x + $sign_x * $dx * 4 * $site_width}]
                    set box [list $px $py [expr {$px + $group_width}] [expr {$py + $group_height}]]
                    if {![row_holds $py $px [expr {$px + $group_width}]] || ![row_holds [expr {$py + $row_height}] $px [expr {$px + $group_width}]]} {
                        continue
                    }
                    if {[overlaps $box $clear] || [overlaps [list {*}[lrange $box 0 1] [expr {[lindex $box 2] + $site_width * 8}] [lindex $box 3]] $taken_boxes]} {
                        continue
                    }
                    set cost [expr {abs($px - $base_x) + abs($py - $base_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $px $py]
                    }
                }
                if {$best ne "" && $dx * 4 * $site_width > [lindex $best 0]} {
                    break
                }
            }
            if {$best ne "" && $dy * $row_height > [lindex $best 0]} {
                break
            }
        }
    }
    if {$best eq ""} {
        error [format "no legal place for a spare group near %.1f %.1f um" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    lrange $best 1 2
}

# the clock of each domain: the net that drives most of its registers' clock pins
proc domain_clock_net {clock} {
    set nets {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set pin [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            dict incr nets [[$pin getNet] getName]
        }
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $nets] 0
}
set clock_nets {}
foreach {clock domain} $domains {
    dict set clock_nets $domain [$block findNet [domain_clock_net $clock]]
}

# channel groups first: a link group and a core group stand one above the other at each place
set index {lnka 0 lnkb 0 core 0 reg 0}
set placed 0
set report {}
foreach site [lsort -index 3 $sites] {
    lassign $site domain x y kind
    if {$kind eq "channel" && $domain eq "core"} {
        set y [expr {$y + $group_height}]
    }
    lassign [legal_place $x $y] px py
    lappend taken_boxes [list $px $py [expr {$px + $group_width}] [expr {$py + $group_height}]]
    set number [dict get $index $domain]
    dict incr index $domain
    set prefix spare_${domain}_$number
    foreach row [list $lower_row $upper_row] y [list $py [expr {$py + $row_height}]] {
        set orient [lindex [dict get $rows $y] 0 2]
        set cursor $px
        foreach {name master} $row {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [[$db findMaster $master] getWidth]}]
        }
    }
    dict for {tie loads} $ties {
        set cell [$block findInst ${prefix}_$tie]
        set net [odb::dbNet_create $block ${prefix}_${tie}_net]
        [$cell findITerm [expr {[string match tiehi $tie] ? "L_HI" : "L_LO"}]] connect $net
        foreach {name pin} $loads {
            [[$block findInst ${prefix}_$name] findITerm $pin] connect $net
        }
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
    }
    foreach flop {flop_0 flop_1} {
        [[$block findInst ${prefix}_$flop] findITerm CLK] connect [dict get $clock_nets $domain]
    }
    foreach {name master} $upper_row {
        [$block findInst ${prefix}_$name] setDoNotTouch 1
    }
    incr placed
    lappend report [format "%-16s %-8s %8.1f %8.1f" $prefix $kind [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}
global_connect
foreach line $report {
    puts $line
}
puts [format "spare groups: %d of %.1f um2, %.0f um2 in all, %.2f%% of the cells' %.0f um2" $placed $group_area \
    [expr {$placed * $group_area}] [expr {100.0 * $placed * $group_area / $total_area}] $total_area]

write_db $::env(FLOW_DIR)/spares.odb
write_def $::env(FLOW_DIR)/spares.def
