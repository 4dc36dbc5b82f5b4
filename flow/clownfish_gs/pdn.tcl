source [file dirname [info script]]/../common/libraries.tcl
open_stage 01_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# The spine has M1 and M2 rails under M5 straps. M6 and M7 straps cross the whole die, so that
# over the slices they land on the slices' M5 supply pins. M8 and M9 form the mesh that the
# bumps feed, and carry power only.
define_pdn_grid -name spine -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -extend_to_boundary
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.16 -extend_to_boundary
add_pdn_stripe -grid spine -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# the kit's deck wants V6 cuts 45 nm apart and V8 cuts a wider pitch than pdngen's default
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M5 supply pins meet the M6 straps that cross them
define_pdn_grid -name slices -macro -cells $macro_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_RESULTS)/02_pdn.odb
