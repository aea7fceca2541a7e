read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

# cells and area by top-level unit; a flat name begins with the path of its unit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set area {}
set flops {}
set buffers 0
set buffer_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $size}]
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {$unit eq $name || [string match _* $unit]} {
        set unit (top)
    }
    regsub {\[\d+\]$} $unit {} unit
    dict incr cells $unit
    dict incr flops $unit 0
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + $size}]
    if {[$master isSequential]} {
        dict incr flops $unit
    }
}

set total_cells 0
set total_area 0.0
set total_flops 0
set out [open $::env(AREA_TABLE) w]
puts $out [format "%-24s %9s %9s %14s" unit cells flops "area (um2)"]
foreach unit [lsort [dict keys $cells]] {
    set unit_flops [dict get $flops $unit]
    puts $out [format "%-24s %9d %9d %14.1f" $unit [dict get $cells $unit] $unit_flops [dict get $area $unit]]
    incr total_cells [dict get $cells $unit]
    incr total_flops $unit_flops
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $out [format "%-24s %9d %9d %14.1f" "cells without buffers" $total_cells $total_flops $total_area]
puts $out [format "%-24s %9d %9s %14.1f" buffers $buffers "" $buffer_area]
puts $out [format "%-24s %9d %9s %14.1f" macros $macro_count "" $macro_area]
close $out
