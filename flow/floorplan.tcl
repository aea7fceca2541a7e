set_thread_count $::env(PNR_THREADS)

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
read_sdc $::env(FUNC_SDC)

# die, core and rows
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin 10.0
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.48 -x_pitch 0.48 -y_offset 0.42 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# keep-out for the PHY's PLL: no cells, and no wires below TopMetal2
set keepout 350.0
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "TopMetal2"} {
        break
    }
    if {[$layer getType] in {ROUTING CUT}} {
        create_obstruction -region [list 0 0 $keepout $keepout] -layer [$layer getName]
    }
}

# rows under the keep-out are shortened to start at its east edge, so that no rail is drawn there
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set first_x [expr {[$box xMin] + int(ceil(($keepout_dbu - [$box xMin]) / double($spacing))) * $spacing}]
    set count [expr {([$box xMax] - $first_x) / $spacing}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first_x $y $orient HORIZONTAL $count $spacing
}

# SRAM banks, found by their clock: each link's stack stands against its side edge
proc snap {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

set channel_rows [expr {int(ceil(80.0 / $row_height))}]
set channel [expr {$channel_rows * $row_height}]
set stack_bottom [snap [expr {$keepout + 5.0}] $core_lly $row_height]

foreach link {a b} {
    set data_banks {}
    set marker_bank {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set clocks [get_property [get_pins "[$inst getName]/A_CLK"] clocks]
        if {[get_full_name $clocks] ne "clk_lnk$link"} {
            continue
        }
        if {[string match *256x16* [$master getName]]} {
            set marker_bank $inst
        } else {
            lappend data_banks [$inst getName] $inst
        }
    }
    if {[llength $data_banks] != 8 || $marker_bank eq ""} {
        error "link $link: expected four data banks and a marker bank on clk_lnk$link"
    }

    # lane order by name, the pairs facing each other across channels that open toward the centre
    set stack {}
    foreach {name inst} [lsort -dictionary -stride 2 -index 0 $data_banks] {
        lappend stack $inst
    }
    lappend stack $marker_bank
    set orients {MX R0 MX R0 R0}
    set gaps [list $channel 0.0 $channel $channel]

    set y $stack_bottom
    foreach inst $stack orient $orients gap [concat $gaps 0.0] {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        if {$link eq "a"} {
            set x $core_llx
        } else {
            set x [expr {$core_llx + floor(($core_urx - $width - $core_llx) / $site_width) * $site_width}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [snap [expr {$y + $height + $gap}] $core_lly $row_height]
    }
}
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

# pins: every signal pin stands where release 1.1 placed it, from the pin table taken from its
# layout; the table keeps the edges and spans of the pin plan
source constraints/pins.tcl

write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
