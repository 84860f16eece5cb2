# Tomura-QM placement report

source flow/settings.tcl
set input_db $build_dir/flow/8_place.odb
source flow/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Utilization as cell and macro area over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts [format "Utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts [format "SLVT share: %.1f%% (%d of %d cells, taps aside)" [expr {100.0 * $slvt / $cells}] $slvt $cells]

# Setup at the slow corner and hold
puts [format "Setup WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "Setup TNS: %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "Hold WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Report the worst path from a link bank's read data back to the banks' address pins, with its wire
proc wire_length {path_end} {
    set block [ord::get_db_block]
    set length 0
    set previous ""
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$previous ne "" && [$iterm isInputSignal]} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

set banks [get_cells -filter "ref_name == fakeram7_2048x39" *]
set read_data [get_pins -of_objects $banks -filter "direction == output"]
set address {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if {[string match *addr_in* [get_full_name $pin]]} {
        lappend address $pin
    }
}
set loop [lindex [find_timing_paths -from $read_data -to $address -path_delay max -group_path_count 1] 0]
puts [format "Next-head loop: slack %.1f ps, wire %.1f um, from %s to %s" [expr {1e12 * [$loop slack]}] [wire_length $loop] \
    [get_full_name [$loop startpoint]] [get_full_name [$loop pin]]]
report_checks -from $read_data -to $address -path_delay max -fields {cap slew fanout} -digits 1

# Worst paths by kind
puts "Worst register path inside the enqueue unit (admission loop):"
report_checks -from [get_cells u_enqueue.*] -to [get_cells u_enqueue.*] -path_delay max -format end -group_path_count 3
puts "Worst input and output paths:"
report_checks -from [all_inputs] -path_delay max -format end -group_path_count 5
report_checks -to [all_outputs] -path_delay max -format end -group_path_count 5
puts "Worst paths:"
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -digits 1
