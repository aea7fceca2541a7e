source eco/load.tcl
read_db $::env(ECO_DIR)/$::env(ECO_FROM).odb

set block [ord::get_db_block]

# cells that the patch added have no place yet
set new {}
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend kept [list $inst [$inst getPlacementStatus]]
    } else {
        lappend new $inst
    }
}

# each new cell starts at the centre of the placed cells that it connects to, repeated so
# that cells joined only to other new cells follow them
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && ([$neighbour isPlaced] || [dict exists $placed $neighbour])} {
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            dict set placed $inst 1
        }
    }
}
foreach inst $new {
    if {![dict exists $placed $inst]} {
        error "[$inst getName] connects to nothing placed"
    }
    $inst setPlacementStatus PLACED
}

# only the new cells may move
foreach entry $kept {
    [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
foreach entry $kept {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

foreach inst $new {
    lassign [centre $inst] x y
    puts [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts "place: [llength $new] new cells placed, [llength $kept] cells locked"

write_db $::env(ECO_DIR)/$::env(ECO_TO).odb
