source flow/settings.tcl
source flow/open.tcl

open_stage 2_tapcell

# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Straps run to the die edge, where the block is fed: met5 at west and east, met4 at north and south
define_pdn_grid -name core_grid -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary \
    -halo [list 0 $sram_strap_gap]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_pdn
