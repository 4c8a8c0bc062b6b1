# Rows around the SRAM
source $::env(PROJECT_DIR)/flow/common/checks.tcl

check_macros {R270}

# Cut the rows with the halo as keep-out
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
