source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir settings/route.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir clock_balance.tcl]
set reports [file join $build $stage]

read_scene_views
read_db [stage_file route odb]
set ::clock_tree_built 1
read_scene_constraints
set_routing_layers -signal $signal_layers
read_corner_parasitics [file join $build route]

# Branch balance on the routed wires, since placement estimates left branches up to 0.4 ns off. A delay cell
# changes only to a cell of its own width, so nothing moves and only its nets are routed again.
set branch_file [open [file join $build cts clock_branches.txt]]
set branches [read -nonewline $branch_file]
close $branch_file
set_mode $setup_scene
set changed [balance_routed $branches $branch_tolerance]
puts "routed branch balance: [llength $changed] delay cells changed"

if {[llength $changed] > 0} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set nets [dict create]
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1
    set violations [check_antennas -report_file [file join $reports antenna.rpt]]
    puts "antenna violations after the ECO: $violations"
    if {$violations > 0} {
        error "the ECO left $violations antenna violations"
    }
}

save_stage $stage
