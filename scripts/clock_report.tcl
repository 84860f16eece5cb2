# Tomura-QM clock report

source flow/settings.tcl
set input_db $build_dir/flow/9_cts.odb
if {[info exists ::env(REPORT_STAGE)]} {
    set input_db $build_dir/flow/$::env(REPORT_STAGE).odb
}
if {[info exists ::env(REPORT_DB)]} {
    set input_db $::env(REPORT_DB)
}
set corners {SS FF}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Time extracted wires where a SPEF is given, else the placement estimate
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Collect the registers whose D takes an input port, through buffers and inverters alone
proc input_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Find the register whose output drives an output port, through buffers and inverters alone
proc output_register {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        if {![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Gather the port registers, skipping the clock ports
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk} || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [input_registers $net]
    } else {
        set registers [output_register $net]
    }
    foreach inst $registers {
        dict set port_registers [$inst getName] $inst
    }
}

# Read the mean of early and late arrival of the rising clock edge at a clock pin
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

puts "Clock report: [file tail $input_db], [dict size $port_registers] port registers"
puts [format "%-9s %-7s %9s %9s %9s %9s %9s %9s" clock corner registers min mean max skew "off mean"]
set ranked {}
foreach corner $corners {
    set arrivals {}
    dict for {name inst} $port_registers {
        set found [clock_arrival [sta::find_pin "$name/CLK"] $corner]
        if {![llength $found]} continue
        lassign $found clock time
        dict lappend arrivals $clock $time
        dict lappend ranked $corner [list $time $clock $name]
    }
    foreach clock [lsort [dict keys $arrivals]] {
        set times [dict get $arrivals $clock]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set off [expr {max($high - $mean, $mean - $low)}]
        puts [format "%-9s %-7s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] $low $mean $high \
            [expr {$high - $low}] $off]
    }
}

# Name the earliest and latest port registers at the first corner
set ranked [lsort -real -index 0 [dict get $ranked [lindex $corners 0]]]
puts "Earliest and latest port registers at [lindex $corners 0]:"
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-4 end]] {
    lassign $entry time clock name
    puts [format "  %-9s %7.1f  %s" $clock $time $name]
}

# Report the whole trees for comparison
report_clock_latency -digits 1
report_clock_skew -digits 1
