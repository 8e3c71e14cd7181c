source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/place.tcl]

read_timing_views
read_db [stage_file grid odb]
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# first placement, then pins from where the logic landed
global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]

run_hook POST_GLOBAL_PLACE_TCL

global_placement -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design

set_placement_padding -masters $tie_padding_masters -left 1 -right 1
detailed_placement

# setup repair on the legal placement, then legalize what it added
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $flow_dir reports.tcl]

save_stage $stage
