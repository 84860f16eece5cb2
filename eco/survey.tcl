# Tomura-QM faster speed grade: time the stepping's routed database at 1,000 ps on extracted
# wires, at SS and FF in both modes, and sort the failing ends by cause before the first round

source flow/settings.tcl
source flow/eco.tcl
source eco/grade.tcl
set clk_period $grade_period
set input_db $build_dir/eco900/$top.odb
if {[info exists ::env(SURVEY_DB)]} {
    set input_db $::env(SURVEY_DB)
}
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out_dir $build_dir/eco1000
file mkdir $out_dir
if {[info exists ::env(SURVEY_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SURVEY_SPEF)
    }
} else {
    extract_corners $out_dir/survey.spef $corners
}
grade_mode func
puts "Survey of $input_db, clk period [get_property [get_clocks clk] period] ps"
puts [grade_figures_line "Survey" [grade_figures]]

puts [format "Survey, mode func: failing ends %d setup at SS, %d hold at FF" \
    [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes SS]] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes FF]]]
set rows [failing_causes "mode func"]
set file [open $out_dir/survey_ends.tsv w]
puts $file "cause\tslack_ps\twire_um\tend\tstart"
foreach row $rows {
    puts $file [join $row \t]
}
close $file

# The worst paths, and the worst path of each memory group
puts "Hold chains in front of the memory pins: [llength [memory_hold_chains]] cells"
puts "Worst paths:"
report_checks -path_delay max -scenes SS -format end -group_path_count 20
report_checks -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}
foreach pattern {*u_count* *u_link_ram* *u_cache*} {
    puts "Worst path to the memory pins of $pattern:"
    set pins {}
    foreach pin [memory_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins]} {
        report_checks -to $pins -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}
        report_checks -to $pins -path_delay min -scenes FF -digits 1
    }
}
puts "Worst hold, FF, mode func:"
report_checks -path_delay min -scenes FF -digits 1
grade_mode shift
puts [format "Survey, mode shift: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF; failing ends %d setup, %d hold" \
    [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]] \
    [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
puts "Worst hold, FF, mode shift:"
report_checks -path_delay min -scenes FF -digits 1
