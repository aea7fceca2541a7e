set_thread_count $::env(VIEWS_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# written back for comparison with the signed-off DEF
write_def $::env(VIEWS_DB_DEF)

# netlists: fill and other cells without signal pins appear only beside the supplies
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap pin [$master getMTerms] {
            if {[$pin getSigType] in {POWER GROUND}} continue
            set pin
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# abstract
set supply_layer {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach terminal [$net getBTerms] {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layer [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layer [lsort -unique $supply_layer]
if {[llength $supply_layer] != 1} {
    error "supply pins on [llength $supply_layer] layers ($supply_layer), expected one"
}
set supply_number [[[ord::get_db_tech] findLayer $supply_layer] getNumber]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# The abstract closes every occupied layer over the whole die, the supply layer too, which
# would bury the supply pins. Its obstruction on that layer is dropped, and the keep-out's
# blockages are added on every layer below it, cut layers included.
set channel [open $::env(VIEWS_LEF)]
set lines [split [read $channel] \n]
close $channel

set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    error "no obstructions in $::env(VIEWS_LEF)"
}
set obstructions {}
set layer {}
foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {$layer ne $supply_layer} {
        dict lappend obstructions $layer $line
    }
}
set keepout 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set tech_layer [$box getTechLayer]
    if {$tech_layer eq "NULL" || [$tech_layer getNumber] >= $supply_number} {
        continue
    }
    dict lappend obstructions [$tech_layer getName] [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    incr keepout
}

set section {}
foreach tech_layer [[ord::get_db_tech] getLayers] {
    set name [$tech_layer getName]
    if {[dict exists $obstructions $name]} {
        lappend section "    LAYER $name ;" {*}[dict get $obstructions $name]
    }
}
set channel [open $::env(VIEWS_LEF) w]
puts -nonewline $channel [join [concat [lrange $lines 0 $start] $section [lrange $lines $end end]] \n]
close $channel

puts "abstract: [llength [$block getBTerms]] pins, supply pins on $supply_layer, obstructions on [dict keys $obstructions], $keepout keep-out blockages"
