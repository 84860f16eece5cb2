# Tomura-QM faster speed grade: the rounds' supply-wiring check, seen to fail. The base layout
# passes it; with one of its M2 supply shapes taken out it must stop.

source flow/settings.tcl
source eco/grade.tcl
read_db $build_dir/final/$top.odb
set base_supply $build_dir/eco1000/base_supply.txt
check_supply_wiring $base_supply "base layout as read"

set removed ""
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
            set removed "VDD M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            odb::dbSBox_destroy $box
            break
        }
    }
    if {$removed ne ""} break
}
if {$removed eq ""} {
    error "supply_test: no M2 supply shape found to take out"
}
puts "supply_test: took out $removed"
if {[catch {check_supply_wiring $base_supply "base layout, one M2 shape taken out"} message]} {
    puts "supply_test: PASS, the check stopped: $message"
} else {
    error "supply_test: FAIL, the check passed a layout with a supply shape missing"
}
