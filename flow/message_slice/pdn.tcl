source [file dirname [info script]]/../common/libraries.tcl
open_stage 01_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# rails on M1 and M2, M5 straps over the whole slice, which are also its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the straps stand 1.62 um + k x 2.16 um from the west edge (the offset counts from the core)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset [expr {1.62 - $core_margin_x}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# register files: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name register_files -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_RESULTS)/02_pdn.odb
