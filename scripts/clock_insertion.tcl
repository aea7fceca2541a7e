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
read_sdc $::env(INSERTION_SDC)

# insertion is handed off as built, without the OCV derates of the constraints
unset_timing_derate

# The hold cut from the asynchronous inputs is taken back, because it leaves the reset pins
# with no early arrival from their ports. No hold slack is read here.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_lnka_n rst_lnkb_n rst_reg_n lnka_lock lnkb_lock}]

set mode $::env(MODE)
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
    set parasitics "read from $::env(INSERTION_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set spef [file rootname $::env(INSERTION_TABLE)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires with the platform's rules"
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

# a figure over its limit fails with mode, corner and domain
proc judge {domain figure value limit} {
    global failures mode corner
    if {$value <= $limit} {
        return pass
    }
    lappend failures [format "%s %s %s %s %.3f ns over %.1f ns" $mode $corner $domain $figure $value $limit]
    return FAIL
}

# The clock pins of registers and SRAMs that each clock port reaches through buffers, inverters
# and clock gates, with the number of gates on the way. Every one must be timed below, and
# every timed one reached, so that gated sinks cannot drop out of a domain's figures; a cell of
# another kind on the way stops the walk, and the timed pins behind it then fail as unreached.
proc clock_sinks {port} {
    set sinks {}
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $sinks
    }
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net gates
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm GCLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                    lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$gates + 1}]]
                }
            } elseif {[$master isBlock] || [$master isSequential]} {
                dict set sinks [$inst getName] $gates
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $gates]
                    }
                }
            }
        }
    }
    return $sinks
}

# clocks: register and SRAM clock pins of each domain, the registers also by the number of
# clock gates ahead of them
foreach {clock target} $insertion_targets {
    set reached [clock_sinks $clock]
    set timed {}
    set register_early {}
    set register_late {}
    set sram_early {}
    set sram_late {}
    set gated {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        dict set timed [$inst getName] 1
        if {[[$inst getMaster] isBlock]} {
            lappend sram_early $early
            lappend sram_late $late
        } else {
            lappend register_early $early
            lappend register_late $late
            set gates [expr {[dict exists $reached [$inst getName]] ? [dict get $reached [$inst getName]] : "?"}]
            dict lappend gated $gates [list $early $late]
        }
    }
    set missing [lmap name [dict keys $reached] {
        if {[dict exists $timed $name]} continue
        set name
    }]
    if {[llength $missing]} {
        lappend failures "$mode $corner $clock [llength $missing] clock pins on its network are not timed, such as [lindex $missing 0]"
    }
    if {[dict exists $gated ?]} {
        lappend failures "$mode $corner $clock [llength [dict get $gated ?]] timed clock pins lie off its network from the port"
    }
    set all_early [concat $register_early $sram_early]
    set all_late [concat $register_late $sram_late]
    if {![llength $all_late]} {
        lappend failures "$mode $corner $clock reaches no register"
        continue
    }
    if {[lsearch -not -regexp [concat $all_early $all_late] {^[-0-9.e]+$}] >= 0} {
        lappend failures "$mode $corner $clock no arrival at some clock pins"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$all_early]
    set latest [tcl::mathfunc::max {*}$all_late]
    set skew [expr {$latest - $earliest}]
    set verdict [judge $clock insertion $latest $target]
    if {[judge $clock skew $skew $skew_target] eq "FAIL"} {
        set verdict FAIL
    }
    foreach gates [lsort [dict keys $gated]] {
        set pins [dict get $gated $gates]
        switch -- $gates {
            0 {set label "register clock pins, no clock gate"}
            1 {set label "register clock pins behind 1 clock gate"}
            default {set label "register clock pins behind $gates clock gates"}
        }
        row $clock $label [lmap pin $pins {lindex $pin 0}] [lmap pin $pins {lindex $pin 1}] - - -
    }
    row $clock "SRAM clock pins" $sram_early $sram_late - - -
    row $clock "all clock pins" $all_early $all_late $skew - $verdict
}

# reset trees
# Each reset pin with a recovery check is grouped by the start of its release path. In the
# functional mode ports are left out, as they reach only the synchronizer stages. In shift mode
# a tree is named after the register behind the last bypass multiplexer on its path, so that
# its row matches the functional one.
set reset_pins {}
foreach pin [get_pins -hierarchical */RESET_B] {
    if {[get_property $pin arrival_max_rise] ne ""} {
        lappend reset_pins $pin
    }
}
set groups {}
set bypasses {}

# the register behind a bypass multiplexer's functional input, through repair buffers
proc bypassed_register {mux} {
    set inst [[ord::get_db_block] findInst $mux]
    set net [[$inst findITerm A0] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [$inst findITerm A] eq "NULL"} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    regsub {\$_.*} [$inst getName] {} register
    return $register
}
foreach path_end [find_timing_paths -to $reset_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set points [get_property $path_end points]
    set pin [get_property $path_end endpoint]
    set clock [get_full_name [get_property $path_end endpoint_clock]]
    set is_port [get_property $start is_port]
    if {$mode eq "func"} {
        if {$is_port} {
            continue
        }
        regsub {\$_.*} [get_full_name [get_cells -of_objects $start]] {} register
        set sinks "reset from $register"
    } else {
        if {!$is_port} {
            lappend failures "$mode $corner $clock reset pin [get_full_name $pin] released from [get_full_name $start], not from a port"
            continue
        }
        set mux ""
        foreach point [lrange $points 1 end] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
                set mux [get_full_name $cell]
            }
        }
        if {$mux eq ""} {
            set sinks "[get_full_name $start] to synchronizer stages"
        } else {
            if {![dict exists $bypasses $mux]} {
                dict set bypasses $mux [bypassed_register $mux]
            }
            set sinks "[get_full_name $start] via bypass of [dict get $bypasses $mux]"
        }
    }
    set key [list $clock $sinks]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create launch [get_property [lindex $points 0] arrival] early {} late {}]
    }
    dict with groups $key {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $path_end arrival]
    }
}
foreach clock [dict keys $insertion_targets] {
    set trees 0
    foreach key [dict keys $groups] {
        if {[lindex $key 0] eq $clock && ![string match "* to synchronizer stages" [lindex $key 1]]} {
            incr trees
        }
    }
    if {!$trees} {
        lappend failures "$mode $corner $clock has no reset tree"
    }
}
foreach key [lsort [dict keys $groups]] {
    lassign $key clock sinks
    set group [dict get $groups $key]
    dict with group {
        if {![dict exists $insertion_targets $clock]} {
            lappend failures "$mode $corner reset pins on unknown clock '$clock' ($sinks)"
            continue
        }
        if {[lsearch -not -regexp [concat $early $late] {^[-0-9.e]+$}] >= 0} {
            lappend failures "$mode $corner $clock no early arrival at some reset pins ($sinks)"
            continue
        }
        set earliest [tcl::mathfunc::min {*}$early]
        set latest [tcl::mathfunc::max {*}$late]
        set tree [expr {$latest - $launch}]
        set skew [expr {$latest - $earliest}]
        set verdict [judge $clock "reset tree ($sinks)" $tree [dict get $insertion_targets $clock]]
        if {[judge $clock "reset skew ($sinks)" $skew $skew_target] eq "FAIL"} {
            set verdict FAIL
        }
        row $clock $sinks $early $late $skew $tree $verdict
    }
}

# table for the hand-off
set conditions {slow "1.08 V, 125 C" fast "1.32 V, -40 C, SRAMs at -55 C"}
set mode_names {func functional shift "scan shift"}
set table [open $::env(INSERTION_TABLE) w]
puts $table "layout      $::env(INSERTION_DEF)"
puts $table "corner      $corner ([dict get $conditions $corner])"
puts $table "mode        [dict get $mode_names $mode] ($::env(INSERTION_SDC))"
puts $table "parasitics  $parasitics"
puts $table ""
puts $table "Arrivals are in ns, without OCV derates. Clock rows give the rising edge at the clock"
puts $table "pins, from the clock port, the registers also by the number of clock gates on their way."
puts $table "Every clock pin that the port's network reaches is timed. Reset rows give the release"
puts $table "(rising edge) at the reset pins."
if {$mode eq "func"} {
    puts $table "Here a reset is timed from the clock port through the register that drives its tree,"
    puts $table "and the tree is its latest release less the clock arrival at that register."
} else {
    puts $table "Here every synchronized reset is replaced by its port, so a reset is timed from the"
    puts $table "reset port through the bypass multiplexers, and the tree is its latest release less"
    puts $table "the arrival at the port."
}
puts $table "Limits: insertion and reset tree 3.0 ns clk_core, 2.7 ns clk_lnka, clk_lnkb and clk_reg,"
puts $table "skew 0.6 ns."
puts $table ""
set layout "%-9s %-56s %6s %8s %7s %7s %7s %7s  %s"
puts $table [format $layout domain sinks count earliest mean latest skew tree verdict]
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

foreach failure $failures {
    puts "fail: $failure"
}
if {[llength $failures]} {
    puts "insertion $mode $corner: FAIL, [llength $failures] faults"
    exit 1
}
puts "insertion $mode $corner: PASS"
