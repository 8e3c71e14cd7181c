source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/place.tcl]

read_timing_views
read_db [stage_file grid odb]
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# regions; their cells may share them with others
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach {name box patterns} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "no cell matches the patterns of region $name: $patterns"
    }
    puts "region $name: $members cells"
}

# first placement, then pins from where the logic landed
global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]

run_hook POST_GLOBAL_PLACE_TCL

# port buffers
# buffer_ports leaves out the inputs under case analysis, so those get theirs one by one.
buffer_ports -buffer_cell $port_buffer_cell
foreach port $case_analysis_ports {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $port] -buffer_name ${port}_port -net_name ${port}_port
}

global_placement -skip_initial_place -density $place_density
source [file join $flow_dir capture_place.tcl]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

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
