# Tomura-QM timing exceptions by endpoint

source flow/settings.tcl
set input_db $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
set sdc_dir constraints
if {[info exists ::env(REPORT_SDC_DIR)]} {
    set sdc_dir $::env(REPORT_SDC_DIR)
}
if {[info exists ::env(REPORT_CLK_PERIOD)] && $::env(REPORT_CLK_PERIOD) ne ""} {
    set clk_period $::env(REPORT_CLK_PERIOD)
}
set sdc_file $sdc_dir/${top}.sdc
if {$mode ne "func"} {
    set sdc_file $sdc_dir/${top}_$mode.sdc
}
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

# Time the routed block on its tree and extracted wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
set spef_file [file rootname $input_db]_exceptions_[pid].spef
write_spef $spef_file
foreach corner $corners {
    read_spef -corner $corner $spef_file
}
file delete $spef_file

# Count the distinct endpoints of the setup paths, or of the hold paths, that each exception can cover
proc endpoints {args} {
    set delay max
    if {[lindex $args 0] eq "-hold"} {
        set delay min
        set args [lrange $args 1 end]
    }
    set ends [dict create]
    foreach path_end [find_timing_paths {*}$args -path_delay $delay -group_path_count 500000 -endpoint_path_count 1] {
        dict set ends [get_full_name [[$path_end vertex] pin]] 1
    }
    return [dict size $ends]
}

puts "Exceptions in mode $mode, constraints $sdc_file, clk period [get_property [get_clocks clk] period] ps"
foreach port {scan_mode scan_en rst_n ring_rst_n} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    puts "  case analysis on $port: [expr {$value eq "" ? "none" : $value}]"
}
puts [format "  %-48s %9s %9s" "paths that the exceptions can cover" endpoints "with hold"]
set covered 0
set held 0
foreach {name from to} {
    "from rst_n"                                {-from [get_ports rst_n]} {}
    "from ring_rst_n"                           {-from [get_ports ring_rst_n]} {}
    "clk to ring_clk"                           {-from [get_clocks clk]} {-to [get_clocks ring_clk]}
    "ring_clk to clk"                           {-from [get_clocks ring_clk]} {-to [get_clocks clk]}
} {
    set count [endpoints {*}[subst $from] {*}[subst $to]]
    set hold_count [endpoints -hold {*}[subst $from] {*}[subst $to]]
    incr covered $count
    incr held $hold_count
    puts [format "  %-48s %9d %9d" $name $count $hold_count]
}
set total [endpoints]
puts [format "  %-48s %9d %9d" "sum of the above" $covered $held]
puts [format "  %-48s %9d" "all timed endpoints" $total]

# Worst slacks of the mode over both corners
puts [format "Setup WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "Hold WNS: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay min -format end -group_path_count 5
