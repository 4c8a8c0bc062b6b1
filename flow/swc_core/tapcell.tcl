# Rows of the top

# Keep cells 2 um off every macro edge, so that SRAM and partition pins stay
# reachable on Metal2
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
