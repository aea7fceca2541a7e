set_thread_count $::env(CHECK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(INSERTION_DEF)
read_sdc $::env(FUNC_SDC)

# insertion is handed off as built, without the OCV derates of the constraints
unset_timing_derate

set corner $::env(CORNER)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$::env(INSERTION_SPEF) ne ""} {
    read_spef $::env(INSERTION_SPEF)
    set parasitics "read from [file tail $::env(INSERTION_SPEF)]"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set spef [file rootname $::env(INSERTION_TABLE)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, before routing"
}
set_propagated_clock [all_clocks]

set insertion_targets {clk_core 3.0 clk_lnka 2.7 clk_lnkb 2.7 clk_reg 2.7}
set skew_target 0.6

# a row: domain, sinks, count, earliest, mean, latest, skew, tree, verdict
set rows {}
set failures {}
proc row {domain sinks early late skew tree verdict} {
    global rows
    if {![llength $late]} {
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    lappend rows [list $domain $sinks [llength $late] [tcl::mathfunc::min {*}$early] $mean \
        [tcl::mathfunc::max {*}$late] $skew $tree $verdict]
}

# clocks: register and SRAM clock pins of each domain
foreach {clock target} $insertion_targets {
    set register_early {}
    set register_late {}
    set sram_early {}
    set sram_late {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_early $early
            lappend sram_late $late
        } else {
            lappend register_early $early
            lappend register_late $late
        }
    }
    set all_early [concat $register_early $sram_early]
    set all_late [concat $register_late $sram_late]
    if {![llength $all_late]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$all_early]
    set latest [tcl::mathfunc::max {*}$all_late]
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$latest > $target} {
        set verdict FAIL
        lappend failures [format "%s insertion %.3f ns over %.1f ns" $clock $latest $target]
    }
    if {$skew > $skew_target} {
        set verdict FAIL
        lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_target]
    }
    row $clock "register clock pins" $register_early $register_late - - -
    row $clock "SRAM clock pins" $sram_early $sram_late - - -
    row $clock "all clock pins" $all_early $all_late $skew - $verdict
}

# synchronized resets: every register that drives asynchronous clears, with the arrival of its
# release at each reset pin; ports are left out, as they reach only the synchronizer chains
set reset_pins {}
foreach pin [get_pins -hierarchical */RESET_B] {
    if {[get_property $pin arrival_max_rise] ne ""} {
        lappend reset_pins $pin
    }
}
set groups {}
foreach path_end [find_timing_paths -to $reset_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
        continue
    }
    set name [get_full_name $start]
    if {![dict exists $groups $name]} {
        set launch 0.0
        foreach point [get_property $path_end points] {
            if {[get_full_name [get_property $point pin]] eq $name} {
                set launch [get_property $point arrival]
                break
            }
        }
        dict set groups $name [dict create clock [get_full_name [get_property $path_end startpoint_clock]] launch $launch early {} late {}]
    }
    set pin [get_property $path_end endpoint]
    dict with groups $name {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $path_end arrival]
    }
}
if {![dict size $groups]} {
    lappend failures "no synchronized reset reaches a reset pin"
}
set order {}
dict for {name group} $groups {
    lappend order [list [dict get $group clock] $name]
}
foreach entry [lsort $order] {
    set name [lindex $entry 1]
    set group [dict get $groups $name]
    dict with group {
        set target [dict get $insertion_targets $clock]
        set earliest [tcl::mathfunc::min {*}$early]
        set latest [tcl::mathfunc::max {*}$late]
        set tree [expr {$latest - $launch}]
        set skew [expr {$latest - $earliest}]
        set verdict pass
        if {$tree > $target} {
            set verdict FAIL
            lappend failures [format "%s reset tree %.3f ns over %.1f ns" $name $tree $target]
        }
        if {$skew > $skew_target} {
            set verdict FAIL
            lappend failures [format "%s reset skew %.3f ns over %.1f ns" $name $skew $skew_target]
        }
        regsub {\$_.*} $name {} register
        row $clock "reset from $register" $early $late $skew $tree $verdict
    }
}

# table for the hand-off
set table [open $::env(INSERTION_TABLE) w]
puts $table "[file tail $::env(INSERTION_DEF)], corner $corner, functional mode, parasitics $parasitics"
puts $table "arrival in ns from the clock port; reset rows give the release at the reset pins and the"
puts $table "tree from the synchronizer's output; limits: insertion and reset tree 3.0 ns core, 2.7 ns"
puts $table "links and register, skew 0.6 ns"
set layout "%-9s %-42s %6s %7s %7s %7s %7s %7s  %s"
puts $table [format $layout domain sinks count min mean max skew tree verdict]
foreach row $rows {
    set cells {}
    foreach value $row {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format "%.3f" $value]
        }
        lappend cells $value
    }
    puts $table [format $layout {*}$cells]
}
close $table

set handle [open $::env(INSERTION_TABLE)]
puts [read $handle]
close $handle
foreach failure $failures {
    puts "fail: $failure"
}
if {[llength $failures]} {
    puts "insertion $corner: FAIL, [llength $failures] faults"
    exit 1
}
puts "insertion $corner: PASS"
