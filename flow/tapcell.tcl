# the kit's cells carry their own well taps, so this step only takes rows out of the macros' keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
