# Tomura-QM floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
read_verilog $build_dir/synth/$top.v
link_design $top

# Count cell and macro area, each plain flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core: link banks upright over the south band, width from the utilization
set link_height [expr {double([[$db findMaster fakeram7_2048x39] getHeight]) / $micron}]
set core_rows [expr {$south_band_rows + int(ceil($link_height / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / ($target_utilization * $core_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# Record the utilization that the core is sized from, for the target check
file mkdir $build_dir/flow
set sizing [open $build_dir/flow/sizing.txt w]
puts $sizing [format "Sized utilization: %.4f%% (cells %.3f um2, macros %.3f um2, core %.3f x %.3f um, site %.3f um)" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $cell_area $macro_area $core_width $core_height $site_width]
close $sizing
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the memories from the data flow
source flow/macros.tcl

# Cut rows around the memories and place taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold the channels' mouths in the south band to 60% too, because the placer packed them with the
# link banks' registers and the router then left M6 shorts there. A blockage may not cover a tap
# cell, so each one steps around the tap columns inside it.
set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $micron}]
foreach channel $link_channels {
    lassign $channel left right
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R" || [$box yMin] >= $link_y * $micron} continue
        set x_min [expr {double([$box xMin]) / $micron}]
        set x_max [expr {double([$box xMax]) / $micron}]
        if {$x_max > $left && $x_min < $right} {
            lappend columns [list $x_min $x_max]
        }
    }
    set x $left
    foreach column [lsort -unique -real -index 0 $columns] {
        lassign $column x_min x_max
        if {$x_min - $x > 1.0} {
            create_blockage -region [list $x $core_bottom $x_min $link_y] -max_density 60
        }
        set x [expr {max($x, $x_max)}]
    }
    if {$right - $x > 1.0} {
        create_blockage -region [list $x $core_bottom $right $link_y] -max_density 60
    }
}

file mkdir $build_dir/flow
write_db $build_dir/flow/2_floorplan.odb
