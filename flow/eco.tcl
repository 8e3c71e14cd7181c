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

# Detours: in run r35 the router took net4472 round a crowded column-gap mouth, 2,320 um of wire for pins 259 um
# apart, and its far loads read 1.62 ns of slew at ss against the 1.5 ns limit. A net whose wire is more than
# three times its pins' half-perimeter plus 500 um has its wire destroyed and routed again, now that the crowding
# has settled (net4472 then took 330 um). Antennas on the new wires are left to the next stage.
set detour_ratio 3
set detour_allowance 500
set block [ord::get_db_block]
set allowance [expr {$detour_allowance * [$block getDbUnitsPerMicron]}]
set detours {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[$wire getLength] > $detour_ratio * $span + $allowance} {
        lappend detours $net
    }
}
puts "detours: [llength $detours] nets, [join [lmap net $detours {format %s:%d [$net getName] \
    [expr {[[$net getWire] getLength] / [$block getDbUnitsPerMicron]}]}] { }] um"

if {[llength $detours] > 0} {
    global_route -start_incremental
    foreach net $detours {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1
    puts "detours routed again: [join [lmap net $detours {format %s:%d [$net getName] \
        [expr {[[$net getWire] getLength] / [$block getDbUnitsPerMicron]}]}] { }] um"

    # The router moves neighbouring nets to make room (in run r35 a five-pin net of cfg_port grew to 114 fF on an
    # or3_1), so slews and loads are repaired again on the new wires, with scan_en free as in the route stage.
    write_corner_parasitics $reports
    read_corner_parasitics $reports
    set_mode $setup_scene
    unset_case_analysis [get_ports scan_en]
    set_placement_padding -masters $tie_padding_masters -left 1 -right 1
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $routed_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1
    filler_placement $filler_cells
    global_connect
}

save_stage $stage
