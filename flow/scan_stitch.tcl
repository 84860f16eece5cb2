# Tomura-QM scan stitching

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads
read_db $build_dir/flow/6_global.odb

set block [ord::get_db_block]

# Sort a list of {inst x y} so that a chain runs down the west half and back up the east half
proc snake {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -real -index 2 [lrange $flops $half end]]
    return [concat $down $up]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Link one chain from its scan_in port through each flop's SI to its scan_out port
proc stitch {chain flops} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Hand scan_out from its tie cell to the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old
        }
    }
    puts "Scan: chain $chain holds [llength $flops] flops"
}

# Gather the scan flops of each clock with their places
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock [clock_of $inst]
    if {$clock eq "clk"} {
        lappend core_flops [list $inst $x $y]
    } elseif {$clock eq "ring_clk"} {
        lappend ring_flops [list $inst $x $y]
    } else {
        error "scan: [$inst getName] is clocked by neither clk nor ring_clk"
    }
}

# Cut the core flops into equal slabs from west to east, one chain each
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    stitch $chain [snake [lrange $core_flops $first $last]]
}

# Chain the ring node's flops last
stitch $clk_chains [snake $ring_flops]

write_db $build_dir/flow/7_stitch.odb
