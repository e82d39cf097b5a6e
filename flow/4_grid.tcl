source [file join [file dirname [info script]] common.tcl]

load_stage 3_pins
read_constraints
run_hook grid

# supply connections
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# standard cell grid: met1 rails, met4 straps in the logic region and met5
# straps over the whole block, which are its supply pins
define_pdn_grid -name block -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid block -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid block -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# The SRAMs bring vertical met4 stripes of both supplies, which the met5
# straps cross and join.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE \
    -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supplies 1

save_stage 4_grid
