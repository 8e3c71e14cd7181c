# rows are cut at the macro halos, and pieces too short to hold a tap within reach of every cell are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $tap_halo -halo_width_y $tap_halo \
    -row_min_width $min_row_piece
