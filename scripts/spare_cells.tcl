set_thread_count $::env(CHECK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(SPARE_DEF)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach $::env(SPARE_REACH)

# group make-up
set domains {lnka clk_lnka lnkb clk_lnkb core clk_core reg clk_reg}
set makeup {
    flop_0 sg13g2_sdfrbp_1
    flop_1 sg13g2_sdfrbp_1
    nand2_0 sg13g2_nand2_2
    nand2_1 sg13g2_nand2_2
    nor2_0 sg13g2_nor2_2
    nor2_1 sg13g2_nor2_2
    inv_0 sg13g2_inv_2
    inv_1 sg13g2_inv_2
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_1
    xor2 sg13g2_xor2_1
    buf4 sg13g2_buf_4
    tielo_0 sg13g2_tielo
    tielo_1 sg13g2_tielo
    tielo_2 sg13g2_tielo
    tiehi sg13g2_tiehi
}
set flops {flop_0 flop_1}
set logic {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi21 oai21 mux2 xor2 buf4}
set tie_loads {
    tielo_0 {nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
    tielo_1 {inv_0/A inv_1/A aoi21/A1 aoi21/A2 aoi21/B1 oai21/A1 oai21/A2 oai21/B1}
    tielo_2 {mux2/A0 mux2/A1 mux2/S xor2/A xor2/B buf4/A flop_0/D flop_1/D}
    tiehi {flop_0/RESET_B flop_1/RESET_B}
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
}

# The source of a pin behind buffers, delay cells and inverters, and whether it arrives
# inverted. Repairs put inverter pairs on some scan paths, so an inverter alone is no fault.
proc source_of {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [list net [$net getName] $inverted]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] -> kind]} {
            return [list pin $driver $inverted]
        }
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$inst findITerm A] getNet]
    }
    return [list none - $inverted]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
    }
    return $loads
}

# spare cells by domain and index
set groups {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z]+)_([0-9]+)_(\w+)$} $name -> domain index cell]
        || ![dict exists $domains $domain] || ![dict exists $makeup $cell]} {
        fault "$name: not a spare cell name (spare_<domain>_<index>_<cell>)"
        continue
    }
    dict set groups [list $domain $index] $cell $inst
    incr count
}
if {!$count} {
    fault "no spare cell in the layout"
}

# make-up and ties; a cell of the wrong master is listed but not checked further
dict for {key group_cells} $groups {
    lassign $key domain index
    set group spare_${domain}_$index
    set cells {}
    foreach {cell master} $makeup {
        if {![dict exists $group_cells $cell]} {
            fault "$group: no ${group}_$cell ($master)"
        } elseif {[set found [[[dict get $group_cells $cell] getMaster] getName]] ne $master} {
            fault "${group}_$cell: $found, not $master"
        } else {
            dict set cells $cell [dict get $group_cells $cell]
        }
    }

    dict for {tie loads} $tie_loads {
        if {![dict exists $cells $tie]} {
            continue
        }
        set inst [dict get $cells $tie]
        set output [$inst findITerm [expr {$tie eq "tiehi" ? "L_HI" : "L_LO"}]]
        set wanted [lmap load $loads {string cat ${group}_ $load}]
        if {[set net [$output getNet]] eq "NULL"} {
            fault "${group}_$tie: drives no net, [llength $wanted] loads expected"
            continue
        }
        set found [loads_of $net]
        if {[lsort $found] ne [lsort $wanted]} {
            set extra [lmap load $found {expr {$load in $wanted ? [continue] : $load}}]
            set missing [lmap load $wanted {expr {$load in $found ? [continue] : $load}}]
            fault [format "%s: net %s has %d loads, not %d%s%s" ${group}_$tie [$net getName] [llength $found] \
                [llength $wanted] [expr {[llength $extra] ? ", also [join [lrange $extra 0 2] {, }]" : ""}] \
                [expr {[llength $missing] ? ", without [join [lrange $missing 0 2] {, }]" : ""}]]
        }
    }

    # spare flip-flops: clock of the domain, scan chain and scan enable
    set clock [dict get $domains $domain]
    foreach cell $flops {
        if {![dict exists $cells $cell]} {
            continue
        }
        set inst [dict get $cells $cell]
        set name [$inst getName]
        set seen [lsort -unique [lmap found [get_property [get_pins $name/CLK] clocks] {get_full_name $found}]]
        if {![llength $seen]} {
            fault "$name/CLK: no clock reaches it, $clock expected"
        } elseif {$seen ne [list $clock]} {
            fault "$name/CLK: on [join $seen {, }], its name says $clock"
        }
        lassign [source_of [$inst findITerm SCD]] kind source inverted
        if {$kind eq "pin"} {
            set driver [$source getInst]
            set source "[$driver getName]/[[$source getMTerm] getName]"
            if {$driver eq $inst || [[$driver getMaster] findMTerm SCD] eq "NULL"} {
                fault "$name/SCD: driven by $source, not by another scan flip-flop"
            } elseif {$inverted} {
                fault "$name/SCD: inverted from $source"
            }
        } elseif {$kind ne "port" || ![string match {scan_in\[*\]} $source] || $inverted} {
            fault "$name/SCD: on no scan chain ($kind $source[expr {$inverted ? ", inverted" : ""}])"
        }
        lassign [source_of [$inst findITerm SCE]] kind source inverted
        if {$kind ne "port" || $source ne "scan_en" || $inverted} {
            if {$kind eq "pin"} {
                set source "[[$source getInst] getName]/[[$source getMTerm] getName]"
            }
            fault "$name/SCE: not on the scan enable tree ($kind $source[expr {$inverted ? ", inverted" : ""}])"
        }
    }

    foreach cell $logic {
        if {![dict exists $cells $cell]} {
            continue
        }
        set inst [dict get $cells $cell]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [llength [loads_of $net]]} {
                fault "[$inst getName]/[[$iterm getMTerm] getName]: drives [$net getName], which must be left open"
            }
        }
    }
}

# group centres, from the box around the group's cells
set centres {}
dict for {domain clock} $domains {
    dict set centres $domain {}
}
dict for {key cells} $groups {
    lassign $key domain index
    set boxes [lmap inst [dict values $cells] {$inst getBBox}]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict lappend centres $domain [list spare_${domain}_$index [expr {($left + $right) / 2.0 / $dbu}] \
        [expr {($bottom + $top) / 2.0 / $dbu}]]
}

# flip-flops by the clock at their clock pin, without clock gates and SRAMs
set domain_of {}
set doubled 0
dict for {domain clock} $domains {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $domain} {
            incr doubled
            continue
        }
        dict set domain_of $inst $domain
    }
}
set unclocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm CLK] ne "NULL"
        && [$master findMTerm GCLK] eq "NULL" && ![string match spare_* [$inst getName]]
        && ![dict exists $domain_of $inst]} {
        incr unclocked
    }
}

# reach of each domain's groups
set rows {}
dict for {domain clock} $domains {
    set members [lmap {inst found} $domain_of {expr {$found eq $domain ? $inst : [continue]}}]
    set spares [dict get $centres $domain]
    set groups_in [llength $spares]
    if {!$groups_in} {
        fault "$domain: no spare group for $clock"
        lappend rows [list $domain $clock 0 [llength $members] - - - -]
        continue
    }
    set within 0
    set largest -1.0
    set farthest -
    set nearest_to_farthest -
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best Inf
        foreach spare $spares {
            lassign $spare group group_x group_y
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $group
            }
        }
        if {$best <= $reach} {
            incr within
        }
        if {$best > $largest} {
            set largest $best
            set farthest [$inst getName]
            set nearest_to_farthest $nearest
        }
    }
    set share [expr {[llength $members] ? 100.0 * $within / [llength $members] : 100.0}]
    lappend rows [list $domain $clock $groups_in [llength $members] [format %.1f%% $share] \
        [expr {$largest < 0 ? "-" : [format %.1f $largest]}] $farthest $nearest_to_farthest]
}

# the list
set list [open $::env(SPARE_LIST) w]
puts $list [format "%-28s %-16s %-6s %10s %10s %-6s %s %s" instance master domain "x (um)" "y (um)" orient inputs output]
dict for {domain clock} $domains {
    set indices [lsort -integer -unique [lmap key [dict keys $groups] {
        expr {[lindex $key 0] eq $domain ? [lindex $key 1] : [continue]}
    }]]
    foreach index $indices {
        set cells [dict get $groups [list $domain $index]]
        foreach {cell master} $makeup {
            if {![dict exists $cells $cell]} {
                continue
            }
            set inst [dict get $cells $cell]
            set inputs {}
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                    lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
                } elseif {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                    lappend outputs "[[$iterm getMTerm] getName]=[$net getName]"
                }
            }
            set box [$inst getBBox]
            puts $list [format "%-28s %-16s %-6s %10.3f %10.3f %-6s %s %s" [$inst getName] [[$inst getMaster] getName] \
                $domain [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient] \
                [expr {[llength $inputs] ? [join $inputs ,] : "-"}] [expr {[llength $outputs] ? [join $outputs ,] : "-"}]]
        }
    }
}
close $list

# the reach report and the verdict
set report [open $::env(SPARE_REACH_REPORT) w]
puts $report "[file tail $::env(SPARE_DEF)]: $count spare cells in [dict size $groups] groups, listed in [file tail $::env(SPARE_LIST)]"
puts $report "distance in um from each flip-flop's centre to the centre of the nearest group of its domain, reported and not judged"
set layout "%-6s %-9s %6s %10s %12s %9s  %-50s %s"
puts $report [format $layout domain clock groups flip-flops "within $reach" largest "flip-flop" group]
foreach row $rows {
    puts $report [format $layout {*}$row]
}
if {$doubled || $unclocked} {
    puts $report "not measured: $doubled flip-flops on two domain clocks, $unclocked on none"
}
foreach line $faults {
    puts $report "fault: $line"
}
if {[llength $faults]} {
    puts $report "spare-cells: FAIL"
    close $report
    exit 1
}
puts $report "spare-cells: PASS"
close $report
