# Tomura-QM clock trees

source flow/settings.tcl
set input_db $build_dir/flow/8_place.odb
set corners {SS FF}
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the memories' clock pins off their nets. Left on, they get a tree of their own that
# reaches them well before the registers, and hold repair then pays for the gap.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
        lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Clock: [llength $memory_clocks] memory clock pins taken off"

# Estimate clock wires on the clock layers rather than the kit's blend
set_wire_rc -clock -layer $clock_wire_layer

# Build both trees with buffers alone, so that every tree net carries the clock upright
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -no_inverters

# Return the net that drives each register clock pin below a root net, through tree buffers only
proc leaf_nets {root} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Give each memory clock pin a buffer of its own beside the nearest leaf buffer of its old root,
# driven from that leaf buffer's input. Hung on the leaf net itself, the 25 fF pin slowed the
# leaf's registers, and with them the port registers' arrival and the clock slew.
foreach entry $memory_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "clock: no leaf net of $root for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    set microns [$block getDbUnitsPerMicron]
    set memory [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    $iterm connect $parent
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list [get_pins $memory/$pin]] \
        -location [list [expr {double($buffer_x) / $microns}] [expr {double($buffer_y) / $microns}]] \
        -buffer_name clkbuf_memory -net_name clknet_memory
    puts [format "Clock: %s/%s buffered from %s, %.1f um from its leaf buffer" $memory $pin \
        [$parent getName] [expr {double($best_distance) / $microns}]]
}

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners with a margin for the routed wires
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# Repair hold in mode shift too, where scan_en is free, then return to mode func. The shift
# constraints set clk_period, which the func constraints would otherwise keep.
unset_case_analysis [get_ports scan_en]
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
unset_case_analysis [get_ports {rst_n ring_rst_n}]
unset clk_period ring_period
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "Mode func again: clk period [get_property [get_clocks clk] period] ps"

# Legalize the repair's cells
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
    puts "Corner $corner:"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1
}

write_db $build_dir/flow/9_cts.odb
file mkdir $build_dir/cts
write_def $build_dir/cts/$top.def
