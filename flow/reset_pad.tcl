# Padding of the reset release trees that flow/cts.tcl builds. A tree ends in clusters: a
# buffer named after the tree (reset_tree_CLOCK_N_K) that drives up to eight reset pins.
# A cluster that releases its pins earlier than the tree's latest cluster by more than a window
# gets a delay cell ahead of its buffer. Both stages source this file: the clock tree stage with
# placement parasitics and a coarse window, the routing stage with extracted ones.

# latest arrival at a pin over the corners loaded, the slow one
proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# the clusters of each tree, found by name in the database: tree name -> {buffer {reset pins}}
proc reset_clusters {} {
    set trees {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(reset_tree_[a-z_]+_[0-9]+)(_inverted)?_[0-9]+$} [$inst getName] -> tree]} {
            continue
        }
        # reset pins on the buffer's net, and behind the repeaters that lead to far ones
        set pins {}
        set pending [list [[$inst findITerm X] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    lappend pins $iterm
                } elseif {[string match reset_tree_*_repeater_* [[$iterm getInst] getName]]} {
                    lappend pending [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        if {[llength $pins]} {
            dict lappend trees $tree [list $inst $pins]
        }
    }
    return $trees
}

# one delay cell between a cluster buffer and its parent net, at the buffer's place; the
# parent net's routed wire, if any, goes, so that the router connects the new pin
proc pad_cluster {buffer master} {
    set block [ord::get_db_block]
    set input [$buffer findITerm A]
    incr ::pad_count
    set index 0
    while {[$block findInst [set name [$buffer getName]_pad_[incr index]]] ne "NULL"} {}
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set parent [$input getNet]
    $parent setDoNotTouch 0
    $buffer setDoNotTouch 0
    if {[$parent getWire] ne "NULL"} {
        odb::dbWire_destroy [$parent getWire]
    }
    [$cell findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_net]
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    $parent setDoNotTouch 1
    $buffer setDoNotTouch 1
    set box [$buffer getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_net]
}

# mean delay of each kind of delay cell among the pads that stand, at the slow corner
proc pad_delays {} {
    set delays {sg13g2_dlygate4sd3_1 {} sg13g2_dlygate4sd1_1 {} sg13g2_buf_2 {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_pad_* [$inst getName]] && [dict exists $delays $master]} {
            dict lappend delays $master [expr {[arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
        }
    }
    set means {}
    dict for {master values} $delays {
        if {[llength $values]} {
            dict set means $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

# one pass over every tree; returns the number of clusters padded. A pass adds one cell to
# each early cluster, chosen by its deficit; with 'chain', it adds at once the cells whose
# measured delays bring the cluster to the middle of the window
proc pad_reset_trees {trees window label {chain 0}} {
    set padded 0
    set delays [expr {$chain ? [pad_delays] : {}}]
    dict for {tree clusters} $trees {
        set latest [lmap cluster $clusters {tcl::mathfunc::max {*}[lmap iterm [lindex $cluster 1] {arrival $iterm}]}]
        set top [tcl::mathfunc::max {*}$latest]
        set count 0
        foreach cluster $clusters late $latest {
            set deficit [expr {$top - $late}]
            if {$deficit <= $window} {
                continue
            }
            if {$chain} {
                set masters {}
                set remaining [expr {$deficit - $window / 2.0}]
                dict for {master delay} $delays {
                    while {$remaining >= 0.8 * $delay} {
                        lappend masters $master
                        set remaining [expr {$remaining - $delay}]
                    }
                }
            } elseif {$deficit > 0.8} {
                set masters sg13g2_dlygate4sd3_1
            } elseif {$deficit > 0.45} {
                set masters sg13g2_dlygate4sd1_1
            } else {
                set masters sg13g2_buf_2
            }
            foreach master $masters {
                pad_cluster [lindex $cluster 0] $master
            }
            incr count [expr {[llength $masters] > 0}]
        }
        dict set ::reset_spread $tree [expr {$top - [tcl::mathfunc::min {*}$latest]}]
        puts [format "%s, %s: clusters spread over %.3f ns, %d padded" $tree $label \
            [dict get $::reset_spread $tree] $count]
        incr padded $count
    }
    return $padded
}

# pins that a cluster buffer drives directly while its other loads lie behind repeaters can
# release far earlier than the tree's latest pin, which no cluster pad mends; each pin that
# is early by more than the window gets its own delay cells, chosen by the pads' measured
# delays, ahead of its reset pin
proc pad_reset_pins {trees window} {
    set block [ord::get_db_block]
    set delays [pad_delays]
    set padded 0
    dict for {tree clusters} $trees {
        set pins [concat {*}[lmap cluster $clusters {lindex $cluster 1}]]
        set arrivals [lmap iterm $pins {arrival $iterm}]
        set top [tcl::mathfunc::max {*}$arrivals]
        foreach iterm $pins late $arrivals {
            set deficit [expr {$top - $late}]
            if {$deficit <= $window} {
                continue
            }
            set remaining [expr {$deficit - $window / 2.0}]
            set masters {}
            dict for {master delay} $delays {
                while {$remaining >= 0.8 * $delay} {
                    lappend masters $master
                    set remaining [expr {$remaining - $delay}]
                }
            }
            set parent [$iterm getNet]
            $parent setDoNotTouch 0
            if {[$parent getWire] ne "NULL"} {
                odb::dbWire_destroy [$parent getWire]
            }
            set box [[$iterm getInst] getBBox]
            set net $parent
            set names {}
            foreach master $masters {
                set name reset_pin_pad_[incr ::pin_pad_count]
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                set next [odb::dbNet_create $block ${name}_net]
                [$cell findITerm A] connect $net
                [$cell findITerm X] connect $next
                $cell setLocation [$box xMin] [$box yMin]
                $cell setPlacementStatus PLACED
                lappend names $name
                set net $next
            }
            $iterm disconnect
            $iterm connect $net
            $parent setDoNotTouch 1
            foreach name $names {
                set_dont_touch [get_cells $name]
                set_dont_touch [get_nets ${name}_net]
            }
            incr padded
            puts [format "%s: pin %s/RESET_B %.3f ns early, %d cells" $tree [[$iterm getInst] getName] $deficit [llength $masters]]
        }
    }
    return $padded
}
