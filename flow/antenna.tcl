source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir settings/route.tcl]
source [file join $flow_dir settings/antenna.tcl]
source [file join $flow_dir timing.tcl]
set reports [file join $build $stage]

read_scene_views
read_db [stage_file eco odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers
set_placement_padding -masters $tie_padding_masters -left 1 -right 1

# gate pins that the antenna check of the routed layout found over a ratio
set violating {}
set in [open $::env(ANTENNA_FOUND)]
set pin ""
foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*Net:} $line]} {
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $violating} {
        lappend violating $pin
    }
}
close $in
puts "antenna check of the routed layout: [llength $violating] gate pins over a ratio"

# A macro's input pin on met4 is reached from below at the macro's edge, so the long met4 run of the net
# counts against that pin without the driver's diffusion. A buffer beside the pin takes the long net, and
# the pin keeps a short one.
set changed_nets {}
set new_cells {}
foreach name $violating {
    set slash [string last / $name]
    set inst_name [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
    set pin_name [string range $name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "antenna check names $name, whose instance is not in the layout"
    }
    if {![[$inst getMaster] isBlock]} {
        error "antenna violation at $name, a standard-cell pin, which this stage does not repair"
    }
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set edges [dict create \
        south [expr {[$pin_box yMin] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [$pin_box yMax]}] \
        west [expr {[$pin_box xMin] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [$pin_box xMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    switch $edge {
        south { set y [expr {[$macro_box yMin] / double($dbu) - $antenna_buffer_offset}] }
        north { set y [expr {[$macro_box yMax] / double($dbu) + $antenna_buffer_offset}] }
        west { set x [expr {[$macro_box xMin] / double($dbu) - $antenna_buffer_offset}] }
        east { set x [expr {[$macro_box xMax] / double($dbu) + $antenna_buffer_offset}] }
    }
    lappend changed_nets [[$iterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $antenna_buffer_cell -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net]
    if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
    }
    lappend new_cells $buffer_name
    lappend changed_nets [[[[$block findInst $buffer_name] findITerm X] getNet] getName]
    puts "antenna buffer $buffer_name at $edge edge of $inst_name for $pin_name"
}

if {[llength $new_cells] > 0} {
    # Only the new buffers move: every other cell is locked while they are legalized.
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $changed_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    set violations [check_antennas -report_file [file join $reports antenna.rpt]]
    puts "antenna violations after the buffers, by the router's own check: $violations"
    if {$violations > 0} {
        error "the antenna buffers left $violations antenna violations"
    }
}

save_stage $stage
