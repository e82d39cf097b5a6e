source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
read_constraints
run_hook macros

source $plan_dir/macros.tcl
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    $macro setPlacementStatus FIRM
}
check_macros

# Rows under the macros go, and every row piece left gets taps. The rows
# beside a macro keep a halo clear, as the macro grid does.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_grid_halo -halo_width_y $macro_grid_halo

save_stage 2_macros
