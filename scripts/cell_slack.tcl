set_thread_count $::env(SLACK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_def $::env(SLACK_DEF)

# timed as the repairs saw it: tree built, and the test inputs free of case analysis, so
# that the shift paths that hold cells serve are timed too
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
read_spef -corner slow $::env(SLACK_SPEF_SLOW)
read_spef -corner fast $::env(SLACK_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# instances by class, from the cell class listing: name, class, master, synthesized master, region
set classes {}
set synth_masters {}
set file [open $::env(SLACK_CLASSES)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name class master synth_master region
    # a flip-flop's synthesized master stands for its scan twin
    set synth_master [regsub {^sg13g2_dfrbp} $synth_master sg13g2_sdfrbp]
    if {[string match "repair,*" $class] || [string match "hold and delay,*" $class]
        || ($synth_master ne "-" && [regsub {_[0-9]+$} $synth_master {}] eq [regsub {_[0-9]+$} $master {}]
            && $synth_master ne $master)} {
        dict set classes $name $class
        dict set synth_masters $name $synth_master
    }
}
close $file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# what a hold path protects, from its start and end
proc hold_target {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_property $end endpoint]
    if {[regexp {^lnk[ab]_data} $start]} {
        return "link data inputs"
    }
    if {[get_property $finish is_port]} {
        return "output ports"
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $finish]] getMaster] isBlock]} {
        return "SRAM inputs"
    }
    if {[string match */SCD [get_full_name $finish]]} {
        return "scan hops"
    }
    return "other endpoints"
}

# worst path through a pin at one corner: slack, the delay from the point before the pin, and
# the path end; empty where no path is timed
proc worst_through {pin path_delay corner} {
    set ends [find_timing_paths -through $pin -path_delay $path_delay -corner $corner]
    if {![llength $ends]} {
        return {"" "" ""}
    }
    set end [lindex $ends 0]
    set name [get_full_name $pin]
    set delay ""
    set before ""
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name && $before ne ""} {
            set delay [format %.4f [expr {[get_property $point arrival] - $before}]]
            break
        }
        set before [get_property $point arrival]
    }
    list [get_property $end slack] $delay $end
}

# Setup at the slow corner through the cell and through the driver of its input, which
# takes the cell's loads if the cell goes, and hold through the cell at both corners with the
# cell's own delay on that path. The link data inputs' hold binds at the slow corner, where
# the clock tree is late and the input delay is not, so both corners count.
set rows {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $classes $name]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
            break
        }
    }
    if {$output eq ""} {
        continue
    }
    set net [$output getNet]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set pin [sta::db_to_sta_pin $output]
    lassign [worst_through $pin max slow] setup
    set driver_setup ""
    set driver_loads ""
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        lassign [worst_through [sta::db_to_sta_pin [[$input getNet] getFirstOutput]] max slow] driver_setup
        set driver_loads [expr {[llength [[$input getNet] getITerms]] + [llength [[$input getNet] getBTerms]] - 1}]
    }
    lassign [worst_through $pin min slow] hold_slow delay_slow
    lassign [worst_through $pin min fast] hold_fast delay_fast end
    set target ""
    set endpoint ""
    if {$end ne ""} {
        set target [hold_target $end]
        set endpoint [get_full_name [get_property $end endpoint]]
    }

    set master [[$inst getMaster] getName]
    set synth_master [dict get $synth_masters $name]
    set class [dict get $classes $name]
    set before_area 0.0
    if {$synth_master ne "-"} {
        set class "resized since synthesis"
        set before [$db findMaster $synth_master]
        if {$before ne "NULL"} {
            set before_area [area_of $before]
        }
    }
    lappend rows [list $name $class $master [area_of [$inst getMaster]] $before_area $setup $driver_setup \
        $hold_slow $hold_fast $delay_slow $delay_fast $target $loads $endpoint $driver_loads]
}
set out [open $::env(SLACK_TABLE) w]
puts $out [join {instance class master area synthesized_area setup_slow driver_setup_slow hold_slow hold_fast
    delay_slow delay_fast hold_target loads hold_endpoint driver_loads} \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "[llength $rows] instances timed"

# histograms by class
set bins {0.2 0.5 1.0 2.0}
proc bin {value} {
    global bins
    if {$value eq ""} {
        return untimed
    }
    set index 0
    foreach edge $bins {
        if {$value < $edge} {
            return $index
        }
        incr index
    }
    return $index
}
set heads [list "< 0.2" "0.2-0.5" "0.5-1" "1-2" ">= 2" untimed]
foreach {column title} {5 "setup slack at the slow corner (ns), cells by class"
                        8 "hold slack at the fast corner (ns), cells by class"
                        7 "hold slack at the slow corner (ns), cells by class"} {
    puts ""
    puts $title
    puts [format "%-44s %7s %10s [join [lrepeat [llength $heads] %8s] { }]" class cells um2 {*}$heads]
    set counts {}
    set areas {}
    foreach row $rows {
        set class [lindex $row 1]
        dict incr counts $class
        dict set areas $class [expr {[value_or $areas $class 0.0] + [lindex $row 3]}]
        dict incr counts "$class|[bin [lindex $row $column]]"
    }
    foreach class [lsort -unique [lmap row $rows {lindex $row 1}]] {
        set cells [lmap head {0 1 2 3 4 untimed} {value_or $counts "$class|$head" 0}]
        puts [format "%-44s %7d %10.0f [join [lrepeat [llength $heads] %8d] { }]" $class [dict get $counts $class] \
            [dict get $areas $class] {*}$cells]
    }
}

proc worst {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e9}
}

# hold cells by what their worst hold path at the fast corner protects
puts ""
puts "hold and delay cells by the worst hold path through them"
puts [format "%-20s %7s %10s %12s %12s %12s" target cells um2 "worst slow" "worst fast" "median fast"]
set targets {}
foreach row $rows {
    if {[string match "hold and delay,*" [lindex $row 1]]} {
        dict lappend targets [expr {[lindex $row 11] eq "" ? "untimed" : [lindex $row 11]}] $row
    }
}
dict for {target members} $targets {
    set fast [lsort -real [lmap row $members {worst [list [lindex $row 8]]}]]
    set area [tcl::mathop::+ 0.0 {*}[lmap row $members {lindex $row 3}]]
    puts [format "%-20s %7d %10.0f %12.3f %12.3f %12.3f" $target [llength $members] $area \
        [worst [lmap row $members {lindex $row 7}]] [lindex $fast 0] [lindex $fast [expr {[llength $fast] / 2}]]]
}

# Hold cells that their paths can spare: among the cells whose worst fast hold path ends at
# one endpoint, the slack above the flow's margin at each corner is spent on the cells of
# least delay first. A cell on paths to several endpoints counts with its worst one only, so
# this is an estimate.
set margin $::env(HOLD_MARGIN)
set chains {}
foreach row $rows {
    if {[string match "hold and delay,*" [lindex $row 1]] && [lindex $row 13] ne ""} {
        dict lappend chains [lindex $row 13] $row
    }
}
set spared {}
dict for {endpoint members} $chains {
    set budget_slow [expr {[worst [lmap row $members {lindex $row 7}]] - $margin}]
    set budget_fast [expr {[worst [lmap row $members {lindex $row 8}]] - $margin}]
    set timed [lmap row $members {
        if {[lindex $row 9] eq "" || [lindex $row 10] eq ""} continue
        set row
    }]
    foreach row [lsort -real -index 10 $timed] {
        set delay_slow [expr {max([lindex $row 9], 0.0)}]
        set delay_fast [expr {max([lindex $row 10], 0.0)}]
        if {$delay_slow > $budget_slow || $delay_fast > $budget_fast} {
            break
        }
        set budget_slow [expr {$budget_slow - $delay_slow}]
        set budget_fast [expr {$budget_fast - $delay_fast}]
        dict lappend spared [lindex $row 11] [lindex $row 3]
    }
}
puts ""
puts [format "hold cells that the hold slack above %.2f ns at both corners can spare" $margin]
puts [format "%-20s %7s %10s" target cells um2]
dict for {target areas} $spared {
    puts [format "%-20s %7d %10.0f" $target [llength $areas] [tcl::mathop::+ 0.0 {*}$areas]]
}

# Repair buffers and inverters that timing and the fanout limit can spare: wide setup slack through the cell
# and through its input's driver, wide hold slack at both corners, and a driver that can take
# the cell's loads within the kit's fanout limit of 8. Slew after a removal is not estimated.
# Beside them, the area above the smallest drive of their family that the other cells of wide
# setup slack carry (resized synthesized cells against their synthesized drive).
set smallest {}
foreach master [[lindex [$db getLibs] 0] getMasters] {
    set family [regsub {_[0-9]+$} [$master getName] {}]
    set area [area_of $master]
    if {![dict exists $smallest $family] || $area < [dict get $smallest $family]} {
        dict set smallest $family $area
    }
}
foreach {setup_floor hold_floor} {1.0 0.3 2.0 0.3} {
    set wide {}
    set excess {}
    foreach row $rows {
        lassign $row name class master area before setup driver_setup hold_slow hold_fast
        set loads [lindex $row 12]
        set driver_loads [lindex $row 14]
        if {$setup eq "" || $setup < $setup_floor || [string match "hold and delay,*" $class]} {
            continue
        }
        if {[string match "repair,*" $class] && [regexp {^sg13g2_(buf|inv)_} $master]
            && [worst [list $driver_setup]] >= $setup_floor
            && [worst [list $hold_slow $hold_fast]] >= $hold_floor
            && $driver_loads ne "" && $driver_loads - 1 + $loads <= 8} {
            dict lappend wide $class $area
            continue
        }
        set floor [expr {$class eq "resized since synthesis" ? $before
            : [value_or $smallest [regsub {_[0-9]+$} $master {}] $area]}]
        dict set excess $class [expr {[value_or $excess $class 0.0] + $area - $floor}]
    }
    puts ""
    puts [format "setup slack of %.1f ns and more, hold slack of %.1f ns and more (or untimed)" $setup_floor $hold_floor]
    puts [format "%-44s %7s %10s %14s" class spared um2 "above drive"]
    foreach class [lsort [dict keys $excess]] {
        set areas [value_or $wide $class {}]
        puts [format "%-44s %7d %10.0f %14.0f" $class [llength $areas] [tcl::mathop::+ 0.0 {*}$areas] \
            [dict get $excess $class]]
    }
}
