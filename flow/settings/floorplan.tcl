# outline
set target_utilization 0.46
set aspect_ratio 4.0
# The outline was fixed at RTL freeze, and the specification's die-area goal holds it: 448 rows give the die of
# 4,961.28 x 1,240.32 um. Later RTL fills it at a higher utilization.
set core_rows 448
set core_margin 10.0
set row_height 2.72
set site_width 0.46

# macro rows and columns, west to east; each column is {south north}
set macro_columns {
    {u_tbuf_a0 u_tbuf_a1}
    {u_tbuf_b0 u_tbuf_b1}
    {u_ref0 u_ref1}
    {u_aln0 u_aln1}
}
set south_orientation R0
set north_orientation MX
set macro_edge_gap 70.0
set macro_column_gap 80.0
set east_region 220.0
set min_centre_channel 200.0
set min_west_region 1200.0

# macro top edges sit this far above a multiple of the grid step
set macro_grid_step 6.9
set macro_grid_offset 0.8

# keep-outs
set macro_halo 10.0
set mouth_depth 20.0

# routing tracks: layer x_offset x_pitch y_offset y_pitch
set tracks {
    li1  0.23 0.46 0.17 0.34
    met1 0.17 0.34 0.17 0.34
    met2 0.23 0.46 0.23 0.46
    met3 0.34 0.68 0.34 0.68
    met4 0.46 0.92 0.46 0.92
    met5 1.70 3.40 1.70 3.40
}
