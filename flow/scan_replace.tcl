# Tomura-QM scan flop replacement

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads
read_db $build_dir/flow/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin of the same drive and flavour, with SE on scan_en.
# Synchronizer first stages keep their plain flops and stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[is_first_stage $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"

set file [open $build_dir/flow/scan_kept.txt w]
puts $file [join $kept \n]
close $file
write_db $build_dir/flow/5_scan.odb
