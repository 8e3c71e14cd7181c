source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir timing.tcl]
set reports [file join $build $stage]

read_scene_views
read_db [stage_file antenna odb]

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage $stage
write_corner_parasitics $reports

# Port delays count from the mean clock arrival, so the constraints are read on extracted wires, as in sign-off.
set ::clock_tree_built 1
read_scene_constraints
read_corner_parasitics $reports
write_sdc -mode $setup_scene [file join $reports $design_top.sdc]

write_timing_reports $reports
write_group_slack [file join $reports groups.tsv]
write_clock_sinks [file join $reports clock_sinks.tsv]
write_cell_area [file join $reports cell_area.txt] [concat [list [file join $build cts hold_cells.txt]] \
    [glob [file join $build route hold_cells_*.txt]]]
