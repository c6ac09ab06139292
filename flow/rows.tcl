# Rows around the SRAMs

# Cut the rows under each SRAM and a halo around it, so that no cell lands
# against the macro's edge.
cut_rows -halo_width_x $::env(SICEQ_HALO) -halo_width_y $::env(SICEQ_HALO)
