# the aligner's entry gates, each with the flip-flops on its output
proc entry_gates {link} {
    global block
    set gates {}
    foreach gate [$block getInsts] {
        if {![string match u_link_${link}.u_rx.u_align.* [$gate getName]] || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm getInst
        }]
        dict set gates [$gate getName] $flops
    }
    return $gates
}

# the logic behind the entries' outputs up to the next registers
proc read_mux {flops} {
    set seen {}
    set cells {}
    set pending [lmap inst $flops {[$inst findITerm Q] getNet}]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isSequential]} {
                continue
            }
            dict set seen [$inst getName] 1
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}

# registers count as the scan flip-flops that the placement stage makes of them
set entry_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
proc area_of {insts} {
    global dbu db entry_twins
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[dict exists $entry_twins [$master getName]]} {
            set master [$db findMaster [dict get $entry_twins [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {$area / $dbu / $dbu}
}

# the gates, their flip-flops, the read mux and the registers that select in it, through
# synthesis's buffers
proc entry_members {link} {
    global block
    set gates [entry_gates $link]
    if {![dict size $gates]} {
        error "link $link: no clock gate in the aligner"
    }
    set flops [concat {*}[dict values $gates]]
    set mux [read_mux $flops]
    set selects {}
    foreach cell $mux {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] && [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
                dict set selects [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    foreach inst $flops {
        dict unset selects [$inst getName]
    }
    dict create gates $gates flops $flops mux $mux selects $selects
}
