source eco/load.tcl
read_db $::env(ECO_START_DB)
source $::env(ECO_DIR)/patch_data.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill comes back after routing
remove_fillers

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc new_inst {master name} {
    set found [$::db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $found $name]
    lappend ::added $inst
    return $inst
}

# the database net that carries a source of the patched netlist
set ties 0
proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [new_net $name]
            }
            return $net
        }
        reg {
            set iterm [[find_inst $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net "$::env(ECO_NAME)_q_[llength $::added]"]
            }
            return [$iterm getNet]
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            # inputs reach the logic through their port buffer
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        const {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$name ? "L_HI" : "L_LO"}]
            set tie [new_inst $master "$::env(ECO_NAME)_tie_[incr ::ties]"]
            set net [new_net "$::env(ECO_NAME)_tie_net_$::ties"]
            [$tie findITerm $pin] connect $net
            return $net
        }
    }
    error "unknown source $source"
}

set added {}

# new registers, plain until scan stitching
foreach entry $eco_registers {
    lassign $entry name master pins
    set inst [new_inst $master [db_name $name]]
    [$inst findITerm Q] connect [new_net "$::env(ECO_NAME)_q_[llength $added]"]
}
foreach entry $eco_registers {
    lassign $entry name master pins
    set inst [find_inst $name]
    foreach {pin source} $pins {
        if {$pin ne "Q"} {
            [$inst findITerm $pin] connect [source_net $source]
        }
    }
}

# the changed registers' cones
foreach entry $eco_gates {
    lassign $entry name master pins
    new_inst $master $name
}
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [$block findInst $name]
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [source_net $source]
    }
}

# changed registers move to their new cones, and the old cones are swept
set dead {}
foreach entry $eco_ends {
    lassign $entry name pin source
    set iterm [[find_inst $name] findITerm $pin]
    lappend dead [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
}
set removed {}
set lost {}
while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq ""} {
        lappend lost $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [[$driver getMaster] getMTerms]] == 0} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $dead $other] < 0} {
            lappend dead $other
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "patch: [llength $eco_registers] registers and [llength $eco_gates] gates added, [llength $eco_ends] registers moved to new cones"
puts "patch: [llength $removed] dead cells removed: [join $removed { }]"

global_connect

# nets to route again: those of the new cells, and those that lost a pin
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
foreach net $lost {
    lappend touched [$net getName]
}
set stream [open $::env(ECO_DIR)/patch_nets.txt w]
puts $stream [join [lsort -unique $touched] \n]
close $stream

write_db $::env(ECO_DIR)/patch.odb
