# tap cells
set tap_distance 14.0
set tap_halo 10.0
set min_row_piece 14.0

# supply nets
set power_net VPWR
set ground_net VGND

# straps: width, pitch and offset in um
set rail_width 0.48
set met4_strap {1.6 54.4 13.6}
set met5_strap {3.2 54.4 27.2}
set macro_grid_halo 2.0
