source flow/settings.tcl
source flow/open.tcl

open_stage 1_floorplan

tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

save_stage 2_tapcell
