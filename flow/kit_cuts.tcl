# Cut layers' resistance as the kit's technology LEF gives it. The platform's RC settings put
# Via1 to Via4 at 2 ohm and the top vias at a tenth of the LEF's figures, and the extraction
# takes the resistance of a cut from the database, so on the layout of run final4 a core clock
# leaf net read 15.5 ohm where sign-off's extraction read 69.8 ohm, and the core clock's skew
# 0.559 ns where sign-off read 0.618 ns. With the LEF's cuts the flow read 69.5 ohm and 0.609 ns.
proc kit_cut_resistances {lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set changed {}
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            lappend changed $layer $ohms
            set cut 0
        }
    }
    close $file
    if {![llength $changed]} {
        error "no cut layer resistance in $lef"
    }
    puts "cut resistances from the kit's LEF (ohm): $changed"
}
