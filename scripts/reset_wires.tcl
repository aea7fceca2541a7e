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
read_def $::env(RESET_WIRES_DEF)
read_sdc $::env(FUNC_SDC)
read_spef -keep_capacitive_coupling $::env(RESET_WIRES_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|mux2)} [[$inst getMaster] getName]
}

# reset nets: from every reset pin back through buffers, delay cells and the scan bypass
# multiplexers; nets that a tie cell holds high never switch and are left out
set nets {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} {
        continue
    }
    set chain {}
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        lappend chain $net
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm [expr {[string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]] ? "A0" : "A"}]] getNet]
    }
    set source [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    set tied [expr {[dict exists $nets [$net getName]] ? [dict get $nets [$net getName]] : [string match sg13g2_tie* $source]}]
    foreach member $chain {
        dict set nets [$member getName] $tied
    }
}

# clock nets: every net of clock type, and any other net from a clock tree cell to a register
# clock pin
set clocks {}
foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]]} {
        continue
    }
    if {[$net getSigType] ne "CLOCK"} {
        set driver [driver_of $net]
        if {$driver eq "" || !([is_repeater [$driver getInst]] || [[$driver getMTerm] getName] eq "GCLK")} {
            continue
        }
        set sinks [lmap iterm [$net getITerms] {
            expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]}
        }]
        if {1 ni $sinks} {
            continue
        }
    }
    dict set clocks [$net getName] 1
}

# a net detours where its wire is more than twice its pins' half perimeter and 100 um
set rows {}
set read {reset 0 clock 0}
set unrouted {reset 0 clock 0}
foreach {kind names} [list reset [dict keys [dict filter $nets value 0]] clock [dict keys $clocks]] {
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict incr unrouted $kind
            continue
        }
        dict incr read $kind
        set length [expr {[$wire getLength] / double($dbu)}]
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        with_output_to_variable report {report_net_couplings $name}
        if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $report -> capacitance coupling]} {
            puts "reset-wires: FAIL, no couplings read for $kind net $name"
            exit 1
        }
        set neighbour -
        set most 0.0
        foreach line [split $report "\n"] {
            if {[regexp {^  (\S+) ([0-9.]+)$} $line -> other value] && $value > $most} {
                set neighbour $other
                set most $value
            }
        }
        set detour [expr {$length > 2.0 * $span + 100.0}]
        set driver [driver_of $net]
        set cell [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
        lappend rows [list $kind $name $cell $length $span $capacitance $coupling $neighbour $most $detour]
    }
}
if {![dict get $read reset]} {
    puts "reset-wires: FAIL, no routed reset net found"
    exit 1
}
if {![dict get $read clock]} {
    puts "reset-wires: FAIL, no routed clock net found"
    exit 1
}

set report [open $::env(RESET_WIRES_REPORT) w]
puts $report "[file tail $::env(RESET_WIRES_DEF)], couplings from [file tail $::env(RESET_WIRES_SPEF)]; wire and span in um"
puts $report [format "read %d reset and %d clock nets, left out %d reset and %d clock nets without wire" \
    [dict get $read reset] [dict get $read clock] [dict get $unrouted reset] [dict get $unrouted clock]]
set layout "%-5s  %-44s %-20s %7s %7s %7s %7s  %s"
puts $report [format $layout kind net driver "wire" "span" "C (fF)" "Cc (fF)" "largest neighbour (fF)"]

# the 15 largest loads of each kind, then every other net that detours
set summaries {}
set failures {}
foreach kind {reset clock} {
    set members [lsearch -all -inline -index 0 $rows $kind]
    set sorted [lsort -real -decreasing -index 5 $members]
    set listed [concat [lrange $sorted 0 14] [lsearch -all -inline -index 9 [lrange $sorted 15 end] 1]]
    foreach row $listed {
        lassign $row kind name cell length span capacitance coupling neighbour most detour
        puts $report [format $layout $kind $name $cell [format %.0f $length] [format %.0f $span] \
            [format %.1f $capacitance] [format %.1f $coupling] \
            "$neighbour [format %.1f $most][expr {$detour ? "  DETOUR" : ""}]"]
    }
    set total [tcl::mathop::+ 0.0 {*}[lmap row $members {lindex $row 5}]]
    set coupled [tcl::mathop::+ 0.0 {*}[lmap row $members {lindex $row 6}]]
    set large [llength [lsearch -all [lmap row $members {expr {[lindex $row 5] >= 100.0}}] 1]]
    set detours [llength [lsearch -all -index 9 $members 1]]
    lappend summaries [format "%s nets: %d routed, %.0f of %.0f fF coupled to neighbours, %d over 100 fF, %d detoured" \
        $kind [llength $members] $coupled $total $large $detours]
    if {$detours} {
        lappend failures "$detours $kind nets"
    }
}
foreach line $summaries {
    puts $report $line
}
if {[llength $failures]} {
    puts $report "reset-wires: FAIL, [join $failures { and }] detour"
    close $report
    exit 1
}
puts $report "reset-wires: PASS"
close $report
