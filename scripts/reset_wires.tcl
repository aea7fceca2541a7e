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

# a net detours where its wire is more than twice its pins' half perimeter and 100 um
set rows {}
set detours 0
set total 0.0
set coupled 0.0
dict for {name tied} $nets {
    if {$tied} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set length [expr {[$wire getLength] / double($dbu)}]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    with_output_to_variable report {report_net_couplings $name}
    if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $report -> capacitance coupling]} {
        puts "reset-wires: FAIL, no couplings read for $name"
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
    incr detours $detour
    set total [expr {$total + $capacitance}]
    set coupled [expr {$coupled + $coupling}]
    set driver [driver_of $net]
    set cell [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
    lappend rows [list $name $cell $length $span $capacitance $coupling $neighbour $most $detour]
}
if {![llength $rows]} {
    puts "reset-wires: FAIL, no routed reset net found"
    exit 1
}

set report [open $::env(RESET_WIRES_REPORT) w]
puts $report "[file tail $::env(RESET_WIRES_DEF)], couplings from [file tail $::env(RESET_WIRES_SPEF)]; wire and span in um"
set layout "%-44s %-20s %7s %7s %7s %7s  %s"
puts $report [format $layout net driver "wire" "span" "C (fF)" "Cc (fF)" "largest neighbour (fF)"]
# the 15 largest loads, then every other net that detours
set sorted [lsort -real -decreasing -index 4 $rows]
set listed [concat [lrange $sorted 0 14] [lsearch -all -inline -index 8 [lrange $sorted 15 end] 1]]
foreach row $listed {
    lassign $row name cell length span capacitance coupling neighbour most detour
    puts $report [format $layout $name $cell [format %.0f $length] [format %.0f $span] [format %.1f $capacitance] \
        [format %.1f $coupling] "$neighbour [format %.1f $most][expr {$detour ? "  DETOUR" : ""}]"]
}
puts $report [format "reset nets: %d routed, %.0f of %.0f fF coupled to neighbours, %d over 100 fF, %d detoured" \
    [llength $rows] $coupled $total [llength [lsearch -all [lmap row $rows {expr {[lindex $row 4] >= 100.0}}] 1]] $detours]
if {$detours} {
    puts $report "reset-wires: FAIL, $detours reset nets detour"
    close $report
    exit 1
}
puts $report "reset-wires: PASS"
close $report
