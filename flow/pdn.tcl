# Tomura-QM power grid

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/flow/3_pins.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps and the top mesh, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {2 * $mesh_width - $m7_strap_width}] -pitch $mesh_pitch -offset [expr {4.0 + ($mesh_width - $m7_strap_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to the mesh through M7 straps under the M9 lines. The kit's default via arrays
# put V6 cuts 34 nm apart (the deck wants 45) and V8 cuts too close, so both get a wider
# cut pitch. The M7 straps keep the landing under the deck's 640 nm limit on M7 width.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memory grid: the core's M5 straps cross each memory and take its M4 supply rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
write_db $build_dir/flow/4_pdn.odb
