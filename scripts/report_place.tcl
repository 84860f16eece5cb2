# Tomura-QM placement report

source flow/settings.tcl
set input_db $build_dir/flow/8_place.odb
if {[info exists ::env(REPORT_DB)]} {
    set input_db $::env(REPORT_DB)
}

# Time another mode, or another core period such as the stepping's 1,111 ps, when asked
if {[info exists ::env(REPORT_MODE)] && $::env(REPORT_MODE) ne "func"} {
    set sdc_file constraints/${top}_$::env(REPORT_MODE).sdc
}
if {[info exists ::env(REPORT_CLK_PERIOD)]} {
    set clk_period $::env(REPORT_CLK_PERIOD)
}
if {[info exists ::env(REPORT_DB)]} {
    set ::clock_tree_built 1
}
source flow/load.tcl

# Time a routed database on its clock tree and extracted wires, a placed one on ideal clocks and estimates
if {[info exists ::env(REPORT_DB)]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rc_rules
    set spef_file [file rootname $input_db].spef
    write_spef $spef_file
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}
puts "Constraints: $sdc_file, clk period [get_property [get_clocks clk] period] ps"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Utilization as cell and macro area over the core. Filler cells of a routed block count as free area.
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
    if {[lsearch -exact $filler_cells [$master getName]] >= 0} continue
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

# Check that case analysis holds the scan controls, and that the core reset reaches only its synchronizer
foreach port {scan_mode scan_en} {
    puts "Case analysis: $port = [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]"
}
set reset_ends {}
foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    lappend reset_ends [get_full_name [[$path_end vertex] pin]]
}
puts "Core reset reaches [llength $reset_ends] endpoints: [lrange [lsort $reset_ends] 0 3]"

# Setup by path group
puts "Setup by path group:"
puts [format "  %-14s %9s %11s %8s" group WNS TNS failing]
foreach group {clk ring_clk {path delay} asynchronous} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {1e12 * [$path_end slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst ne ""} {
        puts [format "  %-14s %9.1f %11.1f %8d" $group $worst $total $failing]
    }
}

# Setup by unit: endpoints below zero, their total and the worst endpoint of each unit
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)[.\[]} $name -> unit]} {
        return $unit
    }
    return ports
}
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [[$path_end vertex] pin]]
    set unit [unit_of $endpoint]
    set slack [expr {1e12 * [$path_end slack]}]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 $slack $endpoint [get_full_name [$path_end startpoint]]]
    }
    lassign [dict get $units $unit] failing total worst worst_end worst_start
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_end $endpoint
        set worst_start [get_full_name [$path_end startpoint]]
    }
    dict set units $unit [list $failing $total $worst $worst_end $worst_start]
}
puts "Setup by unit:"
puts [format "  %-14s %8s %11s %9s  %s" unit failing TNS WNS "worst endpoint (startpoint)"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] failing total worst worst_end worst_start
    puts [format "  %-14s %8d %11.1f %9.1f  %s (%s)" $unit $failing $total $worst $worst_end $worst_start]
}
dict for {unit figures} $units {
    lassign $figures failing total worst worst_end
    if {$failing > 0} {
        puts "Worst path of $unit:"
        report_checks -to [get_pins $worst_end] -path_delay max -digits 1
    }
}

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
