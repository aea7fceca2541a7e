source eco/load.tcl
read_db $::env(ECO_DIR)/place.odb
source $::env(ECO_DIR)/patch_data.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the kit's fanout limit, which binds every tree leaf
set fanout_limit 8
# a leaf with room within this distance takes a new sink before a new leaf is built
set reach [expr {50 * $dbu}]

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# tree nets are kept from the repairs, and are opened only to join a sink
set touched {}
proc join_net {iterm net} {
    lappend ::touched [$net getName]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

# A sink joins the nearest leaf with room among its siblings' leaves. Where those within
# reach are full, a new leaf buffer is set beside it under the nearest leaf's driver net that
# has room, as a copy of that leaf's buffer.
set new_cells {}
set beside [dict create]
proc attach {iterm pin siblings prefix} {
    set inst [$iterm getInst]
    set leaves {}
    foreach sibling $siblings {
        set net [[$sibling findITerm $pin] getNet]
        if {$net ne "NULL" && [lsearch -exact [lmap leaf $leaves {lindex $leaf 0}] $net] < 0} {
            lappend leaves [list $net [distance $inst $sibling]]
        }
    }
    foreach leaf $leaves {
        lassign $leaf net span
        if {$span > $::reach} {
            break
        }
        if {[loads $net] < $::fanout_limit} {
            join_net $iterm $net
            return "[$net getName] ([loads $net] loads)"
        }
        # a new leaf set beside this full one earlier
        if {[dict exists $::beside [$net getName]]} {
            set other [dict get $::beside [$net getName]]
            if {[loads $other] < $::fanout_limit} {
                join_net $iterm $other
                return "[$other getName] ([loads $other] loads), a new leaf beside full [$net getName]"
            }
        }
    }
    foreach leaf $leaves {
        set net [lindex $leaf 0]
        set driver [driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            continue
        }
        set parent [[$driver findITerm A] getNet]
        if {[loads $parent] >= $::fanout_limit} {
            continue
        }
        set name "${prefix}_[llength $::new_cells]"
        set buffer [odb::dbInst_create $::block [$driver getMaster] $name]
        lappend ::new_cells $buffer
        lassign [centre $inst] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        join_net [$buffer findITerm A] $parent
        set leaf_net [odb::dbNet_create $::block ${name}_net]
        [$buffer findITerm X] connect $leaf_net
        $iterm connect $leaf_net
        $leaf_net setDoNotTouch [$parent isDoNotTouch]
        dict set ::beside [$net getName] $leaf_net
        return "new leaf $name ([[$driver getMaster] getName]) under [$parent getName], beside full [$net getName]"
    }
    error "[$inst getName] $pin: every leaf and every driver net above them is full"
}

# the scan input that a chain flip-flop's output reaches, through any hold buffers
proc next_scan_input {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set other [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || [string match scan_out_gate_* [$other getName]]} {
                return $iterm
            }
            set master [[$other getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$other findITerm X] getNet]
            }
        }
    }
    error "no scan input follows [$inst getName]"
}

# scan enable leaves of every domain serve a new flip-flop
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}

proc by_distance {inst others} {
    set keyed [lmap other $others {list [distance $inst $other] $other}]
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}
}

set moving {}
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

foreach entry $eco_registers {
    lassign $entry name master pins group
    set inst [$block findInst [db_name $name]]

    # siblings share the clock and the reset, nearest first
    set siblings {}
    foreach sibling $group {
        set other [$block findInst [db_name $sibling]]
        if {$other ne "NULL"} {
            lappend siblings $other
        }
    }
    set siblings [by_distance $inst $siblings]
    set nearest [lindex $siblings 0]

    # the scan twin under the register's own name
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $name]]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    lappend moving $inst
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    # clock, reset and scan enable leaves
    set clock [attach [$inst findITerm CLK] CLK $siblings $::env(ECO_NAME)_clock_leaf]
    set reset [attach [$inst findITerm RESET_B] RESET_B $siblings $::env(ECO_NAME)_reset_leaf]
    set enable [attach [$inst findITerm SCE] SCE [by_distance $inst $scan_flops] $::env(ECO_NAME)_scan_enable_leaf]

    # stitched behind the nearest sibling on its chain
    set follower [next_scan_input $nearest]
    set scan_net [$follower getNet]
    lappend touched [$scan_net getName]
    $follower disconnect
    [$inst findITerm SCD] connect $scan_net
    $follower connect [[$inst findITerm Q] getNet]
    puts "$name: clock $clock, reset $reset, scan enable $enable"
    puts "$name: on the chain after [$nearest getName], before [[$follower getInst] getName]"
}
global_connect

# the scan flip-flops, wider than the plain ones, and the new leaf buffers take free sites
# beside their places
set moving [concat $moving $new_cells]
set kept {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moving $inst] < 0} {
        lappend kept [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

foreach inst $moving {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
set stream [open $::env(ECO_DIR)/trees_nets.txt w]
puts $stream [join [lsort -unique $touched] \n]
close $stream
puts "trees: [llength $eco_registers] registers swapped to scan flip-flops and stitched, [llength $new_cells] new leaf buffers"

write_db $::env(ECO_DIR)/trees.odb
