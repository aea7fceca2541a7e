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
read_db $::env(FLOW_DIR)/place.odb

read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# arrival at a pin, and the padding of reset trees
source flow/reset_pad.tcl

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

# reset release trees: placement left each synchronized reset as a chain of buffers and
# inverter pairs, which is replaced here by a tree of fanout 8 with all its loads at one depth;
# loads behind an odd number of inverters get a tree of their own
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc driver_pin {inst} {
    $inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
}

# the SRAMs block Metal1 to Metal4, so an upright wire cannot cross one; a tree wire that
# tried was routed round the stack's inner edge, up to four times its length, and its coupling
# to the wires there outgrew its own load
set macro_boxes {}
set macro_halo [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}

# length of a straight leg that lies over a macro
proc over_macro {x0 y0 x1 y1} {
    global macro_boxes
    set length 0
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x0 == $x1} {
            if {$x0 > $left && $x0 < $right} {
                incr length [expr {max(0, min($top, max($y0, $y1)) - max($bottom, min($y0, $y1)))}]
            }
        } elseif {$y0 > $bottom && $y0 < $top} {
            incr length [expr {max(0, min($right, max($x0, $x1)) - max($left, min($x0, $x1)))}]
        }
    }
    return $length
}

# the shortest path of upright and level legs that crosses no macro upright, and of those the
# one with least wire over macros, where repeaters could not stand
proc macro_free_path {x0 y0 x1 y1} {
    global macro_boxes
    set margin [expr {round(30.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set paths [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
    set core [[ord::get_db_block] getCoreArea]
    foreach box $macro_boxes {
        foreach x [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 2] + $margin}]] {
            if {$x > [$core xMin] && $x < [$core xMax]} {
                lappend paths [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
            }
        }
    }
    set best ""
    foreach path $paths {
        set length 0
        set over 0
        set blocked 0
        foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
            if {$xb eq ""} {
                break
            }
            incr length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            set covered [over_macro $xa $ya $xb $yb]
            if {$xa == $xb && $covered > 0} {
                set blocked 1
            }
            incr over $covered
        }
        if {$blocked} {
            continue
        }
        set cost [expr {$length + 2 * $over}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $path]
        }
    }
    if {$best eq ""} {
        incr ::crossing_paths
        return [lindex $paths 0]
    }
    return [lindex $best 1]
}

# a point inside a macro moves out past the nearest edge
proc free_point {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] [expr {$left - 1}] $y] [list [expr {$right - $x}] [expr {$right + 1}] $y] \
                [list [expr {$y - $bottom}] $x [expr {$bottom - 1}]] [list [expr {$top - $y}] $x [expr {$top + 1}]]]
            set core [[ord::get_db_block] getCoreArea]
            set moves [lmap move $moves {
                lassign $move distance mx my
                if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} continue
                set move
            }]
            if {[llength $moves]} {
                lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
            }
        }
    }
    list $x $y
}

# loads that a macro separates fall in different regions: a region is named by the macros
# that stand below the load in its own column
proc region {x y} {
    global macro_boxes
    set below {}
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $top <= $y} {
            lappend below $box
        }
    }
    lsort $below
}

# a wire longer than one segment gets repeaters along its path, which keeps off the macros;
# the tree's nets are kept from the repairs, which would otherwise string buffers along them
proc connect_through {prefix net from item} {
    global block db segment
    lassign $from x0 y0
    lassign $item x1 y1 iterm
    set path [macro_free_path $x0 $y0 $x1 $y1]
    set legs {}
    set length 0
    set corners {}
    foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
        if {$xb eq ""} {
            break
        }
        if {$length > 0} {
            lappend corners [list $length $xa $ya]
        }
        lappend legs [list $xa $ya $xb $yb]
        incr length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    }
    set count [expr {int(ceil($length / double($segment))) - 1}]
    set stops [list [list 0 $x0 $y0]]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$step * $length / double($count + 1)}]
        set distance $along
        foreach leg $legs {
            lassign $leg xa ya xb yb
            set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
            if {$along <= $span} {
                set x [expr {round($xa + ($xb - $xa) * $along / double(max($span, 1)))}]
                set y [expr {round($ya + ($yb - $ya) * $along / double(max($span, 1)))}]
                break
            }
            set along [expr {$along - $span}]
        }
        lappend stops [list $distance {*}[free_point $x $y]]
    }
    lappend stops [list $length $x1 $y1]

    # Two neighbours on the path must be joined by one bend that crosses no macro upright, or
    # the router takes the wire round the stack: in run final4 a leg of the core reset tree
    # from a link B channel to below bank 0 took 682 um for 200 um. A corner of the path
    # between such neighbours gets a repeater of its own, the first that leaves both sides
    # joinable, or else each of them.
    set placed [list [lindex $stops 0]]
    foreach stop [lrange $stops 1 end] {
        set last [lindex $placed end]
        if {![joinable $last $stop]} {
            set between [lmap corner $corners {
                if {[lindex $corner 0] <= [lindex $last 0] || [lindex $corner 0] >= [lindex $stop 0]} continue
                set corner
            }]
            set chosen ""
            foreach corner $between {
                if {[joinable $last $corner] && [joinable $corner $stop]} {
                    set chosen [list $corner]
                    break
                }
            }
            if {$chosen eq ""} {
                set chosen $between
            }
            foreach corner $chosen {
                lappend placed [concat $corner corner]
                incr ::corner_repeaters
            }
        }
        lappend placed $stop
    }

    set cells {}
    foreach stop [lrange $placed 1 end-1] {
        lassign $stop distance x y
        set name ${prefix}_repeater_[incr ::repeater_count]
        set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [$repeater findITerm X] connect $net
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        lappend cells $name
    }
    $iterm connect $net
    return $cells
}

# two points are joinable when one of the two single-bend wires between them has no upright
# leg over a macro
proc joinable {a b} {
    lassign [lrange $a 1 2] xa ya
    lassign [lrange $b 1 2] xb yb
    expr {[over_macro $xb $ya $xb $yb] == 0 || [over_macro $xa $ya $xa $yb] == 0}
}

proc split_parts {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set lower [expr {$parts / 2}]
    concat [split_parts [lrange $sorted 0 [expr {$half - 1}]] $lower] [split_parts [lrange $sorted $half end] [expr {$parts - $lower}]]
}

proc add_buffer {prefix master x y} {
    global block db
    set name ${prefix}_[incr ::buffer_count]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    [$buffer findITerm X] connect [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# from a buffer toward its loads: each part of the loads gets a buffer at the corner of its box
# nearest to the parent, so that no path turns back on itself
proc grow {prefix net from items depth} {
    set cells {}
    if {$depth == 0} {
        foreach item $items {
            lappend cells {*}[connect_through $prefix $net $from $item]
        }
        return $cells
    }
    lassign $from x0 y0
    foreach part [split_parts $items [expr {min(8, [llength $items])}]] {
        set xs [lmap item $part {lindex $item 0}]
        set ys [lmap item $part {lindex $item 1}]
        set x [expr {min(max($x0, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set y [expr {min(max($y0, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
        lassign [free_point $x $y] x y
        set buffer [add_buffer $prefix sg13g2_buf_16 $x $y]
        lappend cells [$buffer getName]
        lappend cells {*}[connect_through $prefix $net $from [list $x $y [$buffer findITerm A]]]
        lappend cells {*}[grow $prefix [[$buffer findITerm X] getNet] [list $x $y] $part [expr {$depth - 1}]]
    }
    return $cells
}

# clusters of 8 neighbouring loads, each driven from its centre by a buffer strong enough that
# switching neighbours do not pull the spread-out reset wires far from the supply, then a tree
# grown from a buffer at the root's driver out to the clusters
proc build_tree {prefix root leaves} {
    global block
    set loads [lmap iterm $leaves {concat [location [$iterm getInst]] [list $iterm]}]
    set cells {}
    set clusters {}
    set regions {}
    foreach load $loads {
        dict lappend regions [region {*}[lrange $load 0 1]] $load
    }
    set groups {}
    dict for {key members} $regions {
        lappend groups {*}[split_groups $members 8]
    }
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        lassign [free_point $x $y] x y
        set buffer [add_buffer $prefix sg13g2_buf_8 $x $y]
        lappend cells [$buffer getName]
        foreach item $group {
            lappend cells {*}[connect_through $prefix [[$buffer findITerm X] getNet] [list $x $y] $item]
        }
        lappend clusters [list $x $y [$buffer findITerm A]]
    }
    set depth 0
    while {pow(8, $depth + 1) < [llength $clusters]} {
        incr depth
    }

    set driver [driver_of $root]
    if {$driver ne ""} {
        set from [location [$driver getInst]]
    } else {
        set box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set top [add_buffer $prefix sg13g2_buf_16 {*}$from]
    [$top findITerm A] connect $root
    lappend cells [$top getName]
    lappend cells {*}[grow $prefix [[$top findITerm X] getNet] $from $clusters $depth]

    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets [lmap name $cells {[[[$block findInst $name] findITerm X] getNet] getName}]]
    return [expr {$depth + 2}]
}

set roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    dict set roots [$net getName] $net
}

# the last synchronizer stage of each tree sits beside the scan bypass multiplexer that drives
# the tree: placement can leave it far off behind a string of repair buffers, which then adds
# to the tree's insertion; those buffers go, their loads join the stage's output, and the
# repairs after the tree buffer the loads that are far
dict for {name root} $roots {
    set mux [[driver_of $root] getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        continue
    }

    # The multiplexer moves toward the middle of its reset pins' box. In shift mode the port
    # drives the tree through it, so it moves only as far from the port as leaves the way from
    # the port to the farthest pin no longer. Placement set the core's one in a corner beside the
    # output stage, 3.2 ns of tree from the read registers in link A's lowest channel. Where
    # several places give the same longest way, the one with the shortest mean way to the pins
    # is taken: with the longest way tied over the whole line, link B's went to the middle of
    # the box, away from most of its pins, and its tree took 2.815 ns in shift mode (run spares3).
    set points {}
    set pending [list $root]
    while {[llength $pending]} {
        set next [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_repeater [$iterm getInst]]} {
                lappend pending [[driver_pin [$iterm getInst]] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend points [location [$iterm getInst]]
            }
        }
    }
    set port ""
    set net [[$mux findITerm A1] getNet]
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points]} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        set start [expr {$port eq "" ? $centre : $port}]
        set best ""
        for {set step 0} {$step <= 10} {incr step} {
            set x [expr {round([lindex $start 0] + ([lindex $centre 0] - [lindex $start 0]) * $step / 10.0)}]
            set y [expr {round([lindex $start 1] + ([lindex $centre 1] - [lindex $start 1]) * $step / 10.0)}]
            set distances [lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]
            set reach [tcl::mathfunc::max {*}$distances]
            set lead [expr {$port eq "" ? 0 : abs([lindex $port 0] - $x) + abs([lindex $port 1] - $y)}]
            set way [expr {$reach + $lead}]
            set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances]) + $lead}]
            if {$best eq "" || $way < [lindex $best 0] || ($way == [lindex $best 0] && $mean <= [lindex $best 3])} {
                set best [list $way $x $y $mean]
            }
        }
        lassign [free_point [lindex $best 1] [lindex $best 2]] x y
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
    }

    set net [[$mux findITerm A0] getNet]
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    set source [$driver getInst]
    set repeaters {}
    set loads {}
    set inverting 0
    set pending [list $net]
    while {[llength $pending]} {
        set next [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    set inverting 1
                }
                lappend repeaters $inst
                lappend pending [[driver_pin $inst] getNet]
            } elseif {$next ne $net} {
                lappend loads $iterm
            }
        }
    }
    if {$inverting} {
        puts "[$source getName]: left in place, inverters behind its output"
        continue
    }
    lassign [location $source] x0 y0
    lassign [location $mux] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    foreach inst $repeaters {
        set output [[driver_pin $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $loads {
        $iterm connect $net
    }
    set box [$mux getBBox]
    $source setLocation [$box xMin] [$box yMin]
    $source setPlacementStatus PLACED
    puts [format "%s: moved %.0f um to %s, %d buffers behind it removed" [$source getName] $moved [$mux getName] [llength $repeaters]]

    # A synchronizer's first stage follows its last, so that the two stay side by side and the
    # reset port reaches both at one time. Left behind in run fifo3, link A's first stage ended
    # 1.1 mm from its second, 0.72 ns apart on the port's tree in shift mode.
    set net [[$source findITerm D] getNet]
    while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
        set first [$driver getInst]
        $first setLocation [$box xMin] [$box yMin]
        $first setPlacementStatus PLACED
        puts "[$first getName]: moved beside [$source getName]"
    }
}

set tree_count {}
set reset_trees {}
set repeater_count 0
set buffer_count 0
set crossing_paths 0
set corner_repeaters 0
set segment [expr {round(350.0 * [$block getDbUnitsPerMicron])}]
dict for {name root} $roots {
    set leaves {0 {} 1 {}}
    set repeaters {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend pending [list [[driver_pin $inst] getNet] [expr {$parity ^ $inverting}]]
            } else {
                dict lappend leaves $parity $iterm
            }
        }
    }
    set total [expr {[llength [dict get $leaves 0]] + [llength [dict get $leaves 1]]}]
    if {$total <= 8} {
        continue
    }
    set driver_location [location [[driver_of $root] getInst]]
    foreach inst $repeaters {
        set output [[driver_pin $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach parity {0 1} {
        foreach iterm [dict get $leaves $parity] {
            $iterm disconnect
        }
    }

    set clock ""
    foreach iterm [concat [dict get $leaves 0] [dict get $leaves 1]] {
        if {[[$iterm getInst] findITerm CLK] ne "NULL"} {
            set clock [get_full_name [lindex [get_property [get_pins [[$iterm getInst] getName]/CLK] clocks] 0]]
            break
        }
    }
    dict incr tree_count $clock
    set prefix "reset_tree_${clock}_[dict get $tree_count $clock]"
    set levels [build_tree $prefix $root [dict get $leaves 0]]

    # the inverted loads hang on one inverter at the root
    set inverted [llength [dict get $leaves 1]]
    if {$inverted} {
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] ${prefix}_inverter]
        set net [odb::dbNet_create $block ${prefix}_inverted]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $net
        $inverter setLocation {*}$driver_location
        $inverter setPlacementStatus PLACED
        set_dont_touch [get_cells ${prefix}_inverter]
        build_tree ${prefix}_inverted $net [dict get $leaves 1]
    }
    dict set reset_trees $prefix [list $name [concat [dict get $leaves 0] [dict get $leaves 1]]]
    puts "$prefix: [expr {$total - $inverted}] loads and $inverted inverted loads from $name in $levels levels, [llength $repeaters] repeaters removed"
}
# in scan shift each reset port drives its domain through the bypass multiplexers, so the
# wire from the port to them and to its synchronizer counts toward the tree's insertion;
# the string of repair buffers on it gives way to repeaters on a macro-free path
foreach port {rst_core_n rst_lnka_n rst_lnkb_n rst_reg_n} {
    set root [[$block findBTerm $port] getNet]
    set repeaters {}
    set loads {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend repeaters $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $repeaters {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    build_tree reset_port_$port $root $loads
    puts "reset_port_$port: [llength $loads] loads, [llength $repeaters] buffers removed"
}
puts "reset trees: $crossing_paths wires cross a macro for want of a free path, $corner_repeaters repeaters at path corners"
global_connect
detailed_placement

# each tree's clusters are padded with delay cells until every cluster releases within the
# window below the tree's latest one at the slow corner; placement parasitics make long wires
# slower than routed ones, so the window here is coarse and the routing stage pads again on
# extracted wires (the clocks are still ideal, so only the tree counts)
set pad_count 0
for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    if {![pad_reset_trees [reset_clusters] $::env(RESET_SKEW_WINDOW) "placement, pass $pass"]} {
        break
    }
}
global_connect
detailed_placement

# Each SRAM clock pin gets a buffer of its own at the pin before the trees are built. Taken as
# sinks themselves, the pins were joined across the die, one height of both stacks under one
# driver, and reached 0.6 to 1.0 ns after their channel registers; a buffer input is clustered
# and balanced as a register is.
set sram_clock_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_[[$iterm getMTerm] getName]_buffer
        lappend sram_clock_buffers [insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -buffer_name $name -net_name $name]
    }
}
puts "SRAM clock pins: [llength $sram_clock_buffers] buffers at the pins"
detailed_placement

# clock trees: the kit's fanout limit of 8 holds at every level; the root nets get no
# double-spacing rule, since they pass the corners of link B's stack where a gcell holds six
# upright tracks. Left to choose its cells, the tree builder built one netlist's trees of
# buffers alone, 18,000 um2 larger and 0.6 ns later than the same trees of buffers and inverters,
# so it gets every buffer and inverter of the kit.
set tree_cells [lsort -unique [lmap cell [get_lib_cells {sg13g2_buf_* sg13g2_inv_*}] {get_name $cell}]]
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance -apply_ndr none \
    -buf_list $tree_cells

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder clusters by distance alone, and joined registers in two channels of one stack,
# or in a channel and the band below it; four such nets ran round the bank between them at over
# twice their span. A tree net keeps the loads that its driver reaches by one bend without an
# upright leg over a macro. Each other group of its loads moves to the nearest driver of the
# same tree (behind the same gate or root) that reaches it so, whose output the clock reaches
# within SPLIT_WINDOW of this driver's and which has room for the group within eight loads, so
# that the group keeps its gate, depth and arrival.
# Where there is none, the group gets a copy of its driver, fed from the driver's input.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [location [$iterm getInst]] x y
    }
    list $iterm {*}[free_point $x $y]
}
proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}
proc tree_output {inst} {
    $inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
}
proc input_loads {net} {
    llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
}
# the net that a tree hangs from: its clock port, root gate or clock gate output
proc tree_root {net} {
    while {[set driver [driver_of $net]] ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $net getName
}
proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}
set middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set split_step [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set split_count 0
set moved_groups 0
set copied_groups 0
for {set pass 1} {$pass <= 4} {incr pass} {
    # tree drivers with their place, clock arrival and the kind of their loads
    set drivers {}
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set cell [$driver getInst]
        set arrival [get_property [get_pins [$cell getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        dict set drivers [$cell getName] [list $net [list {} {*}[location $cell]] $arrival [drives_buffers $net] [tree_root $net]]
    }
    set splits 0
    set removed {}
    dict for {name entry} $drivers {
        lassign $entry net source arrival kind root
        set cell [$block findInst $name]
        set groups [list {}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set point [pin_point $iterm]
            if {[joinable $point $source]} {
                lset groups 0 [concat [lindex $groups 0] [list $point]]
                continue
            }
            set placed 0
            for {set index 1} {$index < [llength $groups]} {incr index} {
                if {[joinable $point [lindex $groups $index 0]]} {
                    lset groups $index [concat [lindex $groups $index] [list $point]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $point]
            }
        }
        foreach group [lrange $groups 1 end] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            set centre [list {} $x $y]

            # a neighbour of the same depth with room
            set best ""
            dict for {other other_entry} $drivers {
                lassign $other_entry other_net other_point other_arrival other_kind other_root
                if {$other eq $name || $other_root ne $root || $other_kind != $kind || abs($other_arrival - $arrival) > $::env(SPLIT_WINDOW)} {
                    continue
                }
                if {[dict exists $removed $other]} {
                    continue
                }
                if {[input_loads $other_net] + [llength $group] > 8 || ![joinable $other_point $centre]} {
                    continue
                }
                if {[lsearch -exact [lmap point $group {joinable $point $other_point}] 0] >= 0} {
                    continue
                }
                set distance [expr {abs([lindex $other_point 1] - $x) + abs([lindex $other_point 2] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other_net]
                }
            }
            if {$best ne ""} {
                set output [lindex $best 1]
                incr moved_groups
            } else {
                # a copy at the group's centre, or nearer the middle of the die where both reach
                set direction [expr {$x < $middle_x ? 1 : -1}]
                set spot $centre
                for {set step 0} {$step < 300} {incr step} {
                    set px [expr {$x + $direction * $step * $split_step}]
                    set point [list {} $px $y]
                    if {![inside_macro $px $y] && [joinable $point $source] && [joinable $point [lindex $group 0]]} {
                        set spot $point
                        break
                    }
                }
                set copy [odb::dbInst_create $block [$cell getMaster] ${name}_split_[incr split_count]]
                [$copy findITerm A] connect [[$cell findITerm A] getNet]
                set output [odb::dbNet_create $block [$copy getName]_net]
                $output setSigType CLOCK
                [tree_output $copy] connect $output
                $copy setLocation [lindex $spot 1] [lindex $spot 2]
                $copy setPlacementStatus PLACED
                incr copied_groups
            }
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr splits
        }

        # a driver left without loads goes
        if {![input_loads $net]} {
            dict set removed $name 1
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
    puts "clock nets across macros, pass $pass: $splits groups moved"
    if {!$splits} {
        break
    }
}
puts "clock nets across macros: $moved_groups groups moved to neighbouring drivers, $copied_groups to copies of their own"
set_dont_touch $sram_clock_buffers


# registers at an SRAM port's pins, through any buffers that repair put between them, and
# their mean clock arrival at the slow corner
proc port_registers {inst port} {
    set registers {}
    foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {![string match ${port}_* $mterm] || [string match *CLK $mterm] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[[$cell getMaster] isSequential] && [$cell findITerm CLK] ne "NULL"} {
                    dict set registers [$cell getName] [$cell findITerm CLK]
                } elseif {[is_repeater $cell] && [$other isInputSignal] == [$iterm isOutputSignal]} {
                    set next [expr {[$other isInputSignal] ? [driver_pin $cell] : [$cell findITerm A]}]
                    lappend pending [$next getNet]
                }
            }
        }
    }
    dict values $registers
}
proc mean_arrival {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms {arrival $iterm}]] / [llength $iterms]}
}

# the channel registers of each SRAM port take their clock through buffers of their own, stage
# by stage until the macro's clock leads them by the planned margin; the lead widens the read
# data setup margin and covers most of the macro's input hold, and the leaf nets keep their fanout.
# Each group of registers on one leaf net is delayed on its own, and a stage that takes a group
# further than the cap above its domain's earliest clock pin is taken back, so that the leads
# stay inside the domain's skew target
set lead $::env(SRAM_CLOCK_LEAD)
set cap $::env(SRAM_LEAD_CAP)
estimate_parasitics -placement
set floors {}
foreach clock [all_clocks] {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]
    if {[llength $arrivals]} {
        dict set floors [get_full_name $clock] [tcl::mathfunc::min {*}$arrivals]
    }
}
proc group_arrivals {iterms} {
    lmap iterm $iterms {arrival $iterm}
}
proc take_back {name} {
    global block
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
set ports {}
set state {}
set claimed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        set groups {}
        foreach register [port_registers $inst $port] {
            # a register at the pins of two ports is delayed with the first
            if {[dict exists $claimed $register]} {
                continue
            }
            dict set claimed $register 1
            dict lappend groups [[$register getNet] getName] $register
        }
        set clock [get_full_name [lindex [get_property [get_pins [$inst getName]/${port}_CLK] clocks] 0]]
        set index 0
        foreach iterms [dict values $groups] {
            set key [list $inst $port [incr index]]
            dict set state $key [dict create clock $clock iterms $iterms net "" done 0 stages 0]
        }
        lappend ports [list $inst $port]
    }
}
set delay_cells {}
for {set stage 1} {$stage <= 3} {incr stage} {
    estimate_parasitics -placement
    set inserted {}
    dict for {key group} $state {
        if {[dict get $group done]} {
            continue
        }
        lassign $key inst port index
        set reached [expr {[tcl::mathop::+ {*}[group_arrivals [dict get $group iterms]]] / \
            [llength [dict get $group iterms]] - [arrival [$inst findITerm ${port}_CLK]]}]
        if {$reached >= $lead - 0.05} {
            dict set state $key done 1
            continue
        }
        set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_${port}_delay_${stage}_$index
        if {$stage == 1} {
            set pins [lmap iterm [dict get $group iterms] {string cat [[$iterm getInst] getName] /CLK}]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name $name -net_name $name]
        } else {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [dict get $group net] -buffer_name $name -net_name $name]
        }
        lappend inserted [list $key [get_full_name $buffer] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]]
    }
    if {![llength $inserted]} {
        break
    }
    estimate_parasitics -placement
    set kept 0
    set taken 0
    foreach entry $inserted {
        lassign $entry key buffer net
        set group [dict get $state $key]
        set latest [tcl::mathfunc::max {*}[group_arrivals [dict get $group iterms]]]
        if {$latest - [dict get $floors [dict get $group clock]] > $cap} {
            take_back $buffer
            dict set state $key done 1
            incr taken
        } else {
            lappend delay_cells $buffer
            dict set state $key net $net
            dict set state $key stages $stage
            incr kept
        }
    }
    puts "SRAM clock lead, stage $stage: $kept register groups delayed, $taken taken back at the cap"
}
estimate_parasitics -placement
foreach entry $ports {
    lassign $entry inst port
    set registers [port_registers $inst $port]
    set arrivals [group_arrivals $registers]
    set pin [arrival [$inst findITerm ${port}_CLK]]
    puts [format "%s/%s_CLK: %d registers, lead %.3f ns mean, %.3f ns latest" [$inst getName] $port \
        [llength $registers] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $pin}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $pin}]]
}
set_dont_touch [get_cells $delay_cells]

# port budgets follow the tree, so the constraints are read again now that it stands
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Placement's setup repair timed ideal clocks, and on release 2.0's final layout 2,408 of its
# buffers stood on paths with over 2 ns of setup slack. Those whose paths keep REBUFFER_SLACK
# of setup slack at the slow corner and 0.3 ns of hold slack at the fast one with the tree built,
# and whose removal leaves their driver within the fanout limit, are taken out here; the repairs
# below put back whatever slew, load or timing still needs.
set unneeded {}
set merged {}
foreach inst [$block getInsts] {
    if {![regexp {^(rebuffer|split)[0-9]+$} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]] || [dict exists $merged [$input getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/X]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq "" || $setup < $::env(REBUFFER_SLACK) || $hold < 0.3} {
        continue
    }
    if {[input_loads $input] - 1 + [input_loads $output] > 8} {
        continue
    }
    dict set merged [$input getName] 1
    dict set merged [$output getName] 1
    lappend unneeded [$inst getName]
}
if {[llength $unneeded]} {
    remove_buffers [get_cells $unneeded]
}
puts "placement buffers with slack to spare: [llength $unneeded] removed"

# repair at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# cells that the repairs left larger than their paths need are sized down, keeping the routing
# stage's setup margin in hand
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_DIR)/cts_check.rpt

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# insertion of each tree at the slow corner, which the tree must keep within its budget, and
# the spread over all its clock pins, SRAMs included
set budgets {clk_core 3.0 clk_lnka 2.7 clk_lnkb 2.7 clk_reg 2.7}
set over {}
puts [format "%-10s %10s %10s %10s %10s %10s" clock "min (ns)" "mean (ns)" "max (ns)" "spread" budget]
dict for {clock budget} $budgets {
    set arrivals {}
    set all {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        lappend all $value
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend arrivals $value
        }
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.1f" $clock [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $latest \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $budget]
    if {$latest > $budget} {
        lappend over $clock
    }
}

# lead of each SRAM port's clock ahead of its registers
puts [format "%-36s %10s %10s" "SRAM clock pin" "lead (ns)" registers]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        set registers [port_registers $inst $port]
        set lead [expr {[mean_arrival $registers] - [arrival [$inst findITerm ${port}_CLK]]}]
        puts [format "%-36s %10.3f %10d" [$inst getName]/${port}_CLK $lead [llength $registers]]
    }
}

# reset release trees, from the synchronizer's output to the reset pins
puts [format "%-28s %10s %10s %10s" "reset tree" loads "min (ns)" "max (ns)"]
dict for {prefix tree} $reset_trees {
    lassign $tree root leaves
    set start [arrival [driver_of [$block findNet $root]]]
    set arrivals [lmap iterm $leaves {expr {[arrival $iterm] - $start}}]
    puts [format "%-28s %10d %10.3f %10.3f" $prefix [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    # from the bypass multiplexer's output, the tree is held to its clock's insertion budget
    if {[tcl::mathfunc::max {*}$arrivals] > [dict get $budgets [regsub {_[0-9]+$} [string range $prefix 11 end] {}]]} {
        lappend over $prefix
    }
}
# depth of the clock gates that have no gate behind them (the aligner entries, the core's FIFO
# entries and head registers): the arrival at each gate's clock pin, its own subtree's latency,
# and its flip-flops' arrivals against the domain's other clock pins
proc gate_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set next [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$next getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                return {}
            } elseif {[is_repeater $inst]} {
                lappend pending [[driver_pin $inst] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}
proc span {values} {
    format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
puts [format "%-10s %6s %17s %17s %17s %17s" clock gates "gate pins (ns)" "subtrees (ns)" "gated pins (ns)" "other pins (ns)"]
foreach clock {clk_core clk_lnka clk_lnkb} {
    set gate_arrivals {}
    set subtrees {}
    set gated {}
    set gated_arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
        if {![llength $sinks] || [get_full_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]] ne $clock} {
            continue
        }
        set at_gate [arrival [$inst findITerm CLK]]
        set arrivals [lmap iterm $sinks {arrival $iterm}]
        lappend gate_arrivals $at_gate
        lappend subtrees [expr {[tcl::mathfunc::min {*}$arrivals] - $at_gate}] [expr {[tcl::mathfunc::max {*}$arrivals] - $at_gate}]
        foreach iterm $sinks {
            dict set gated [[$iterm getInst] getName] 1
        }
        lappend gated_arrivals {*}$arrivals
    }
    if {![llength $gate_arrivals]} {
        continue
    }
    set others [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[dict exists $gated [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} continue
        get_property $pin arrival_max_rise
    }]
    puts [format "%-10s %6d %17s %17s %17s %17s" $clock [llength $gate_arrivals] [span $gate_arrivals] [span $subtrees] \
        [span $gated_arrivals] [span $others]]
}

# delay ahead of the link data input registers, which holds the window at the pin
set counts {}
foreach port [$block getBTerms] {
    if {![string match lnk?_data* [$port getName]]} {
        continue
    }
    set count 0
    set net [$port getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                incr count
                set next [[driver_pin [$iterm getInst]] getNet]
            }
        }
        set net $next
    }
    lappend counts $count
}
puts [format "link data inputs: %d, cells ahead of their registers %d to %d, %d in all" [llength $counts] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [tcl::mathop::+ {*}$counts]]

if {[llength $over]} {
    error "clock or reset tree insertion over its budget: $over"
}

write_db $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def
