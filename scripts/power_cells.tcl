# clock network cells of each clock port, traced through buffers, inverters and clock gates
# down to the sequential and macro pins, and for every other cell that the flow added at the top
# the design instance or port that drives it through such cells; one line per cell
read_db $::env(CLOCK_CELLS_ODB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_CELLS_TABLE) w]

proc is_tree_cell {master} {
    regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2|and2)} [$master getName]
}

set total 0
foreach port {clk_core clk_lnka clk_lnkb clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ![is_tree_cell $master] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                # a multiplexer or AND gate is a tree cell only where the clock is on its data input
                if {[regexp {mux2|and2} [$master getName]] && [$iterm getMTerm] ne "NULL"} {
                    if {![regexp {^(A0|A1|A|B)$} [[$iterm getMTerm] getName]]} {
                        continue
                    }
                }
                dict set seen [$inst getName] 1
                puts $out "$port\t[$inst getName]\t[$master getName]"
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    puts "$port: [dict size $seen] clock network cells"
    incr total [dict size $seen]
}
puts "clock network cells: $total"

# flow-added cells take the unit of the design cell or port at the start of their chain
proc source_of {inst} {
    for {set hops 0} {$hops < 100000} {incr hops} {
        set found ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set found [$iterm getNet]
                break
            }
        }
        if {$found eq ""} {
            return [expr {[regexp {^sg13g2_tie} [[$inst getMaster] getName]] ? "tie" : "-"}]
        }
        set driver ""
        foreach iterm [$found getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set bterms [$found getBTerms]
            return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "-"}]
        }
        if {[string first . [$driver getName]] >= 0} {
            return [$driver getName]
        }
        set inst $driver
    }
    return "-"
}

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string first . $name] >= 0 || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
        continue
    }
    puts $out "added\t$name\t[source_of $inst]"
    incr added
}
close $out
puts "other cells added at the top: $added"
