# buffer beside a macro pin that the check of the routed layout finds over a ratio, and its distance from the edge
set antenna_buffer_cell sky130_fd_sc_hd__buf_2
set antenna_buffer_offset 4.0
