# Tomura-QM pin placement

source flow/settings.tcl
source flow/memories.tcl
set_thread_count $threads
read_db $build_dir/flow/2_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]

# Read the buffer block's pin order
set order {}
set file [open flow/south_pins.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] position pin interface
    dict lappend order [dict get $south_regions $interface] $pin
}
close $file

# Spread each region's pins evenly below it, west to east in file order
set placed {}
dict for {region span} [south_regions] {
    if {![dict exists $order $region]} continue
    set pins [dict get $order $region]
    lassign $span left right
    set count [llength $pins]
    set pitch [expr {min($south_pin_pitch, ($right - $left - 2.0) / $count)}]
    if {$pitch < 0.144} {
        error "pins: region $region is too narrow for $count pins"
    }
    set x [expr {($left + $right) / 2 - $pitch * ($count - 1) / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        lappend placed $pin
        set x [expr {$x + $pitch}]
    }
}

# Place the core clock on the north edge above the queue state
set state_span [dict get [south_regions] 3]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {[tcl::mathop::+ {*}$state_span] / 2}] $die_height] -force_to_die_boundary
lappend placed clk

# Place the core reset and scan controls on the west edge near the enqueue logic
set y 10.0
foreach pin {rst_n scan_mode scan_en} {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    lappend placed $pin
    set y [expr {$y + 2.0}]
}

# Place each core chain's scan ports on the north edge above its share of the core
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set share [expr {$core_width / $clk_chains}]
    set left [expr {$core_left + $chain * $share}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$left + $share / 3}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$left + 2 * $share / 3}] $die_height] -force_to_die_boundary
    lappend placed "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Place the ring clock, reset and chain on the east edge beside the ring node
set y 60.0
foreach pin {ring_clk ring_rst_n scan_in[8] scan_out[8]} {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
    lappend placed $pin
    set y [expr {$y + 2.0}]
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "pins: port [$bterm getName] is in no pin list"
    }
}

write_db $build_dir/flow/3_pins.odb
