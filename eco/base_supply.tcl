# Tomura-QM faster speed grade: the base layout's supply wiring below the frozen grid layers,
# which every timing round compares with its own

source flow/settings.tcl
source eco/grade.tcl
read_db $build_dir/final/$top.odb
file mkdir $build_dir/eco1000
puts "Base supply wiring: [write_supply_wiring $build_dir/eco1000/base_supply.txt] shapes below the frozen layers"
