set_thread_count $::env(CHECK_THREADS)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(GATE_NETLIST)
link_design edprx

# link A root clock gate, by cell type and hierarchy
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    if {[string match "u_link_a.u_root_gate*" [get_full_name $cell]]} {
        lappend gates $cell
    }
}
if {[llength $gates] != 1} {
    puts "netlist_loss: FAIL, [llength $gates] link A root clock gates in the netlist"
    exit 1
}
set gate [lindex $gates 0]
set name [get_full_name $gate]
set enable [get_full_name [get_nets -of_objects [get_pins $name/GATE]]]
puts "link A root clock gate: $name, enable net $enable"

# the bench reaches the gate's output through this include, and the stuck copy through the net name
set probe [open $::env(GATE_PROBE) w]
puts $probe "assign gate_clock = dut.\\$name .GCLK;"
close $probe
set names [open $::env(GATE_NAMES) w]
puts $names "$name $enable"
close $names
