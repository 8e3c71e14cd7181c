source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir settings/route.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir clock_balance.tcl]
set reports [file join $build $stage]
file mkdir [file join $reports global]

read_scene_views
read_db [stage_file cts odb]
set ::clock_tree_built 1
read_scene_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_placement_padding -masters $tie_padding_masters -left 1 -right 1

# The kit's diode lists its own pin as gate area, which the antenna check and repair here add to the gate of the
# net, so that one diode reads as a cure where the rule needs more. The figure is dropped from the diode master in
# this database, and the diode then counts as diffusion alone, as in the rule.
set diode_pins 0
foreach diode_pin [[[ord::get_db] findMaster $antenna_diode_cell] getMTerms] {
    if {[$diode_pin getSigType] eq "SIGNAL"} {
        $diode_pin createDefaultAntennaModel
        if {[llength [[$diode_pin getDefaultAntennaModel] getGateArea]] > 0} {
            error "antenna diode $antenna_diode_cell keeps a gate area on [$diode_pin getName]"
        }
        incr diode_pins
    }
}
if {$diode_pins == 0} {
    error "antenna diode $antenna_diode_cell has no signal pin"
}

# global route; an overflow that remains stops the run here
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file [file join $reports global congestion.rpt] -verbose
estimate_parasitics -global_routing
file mkdir [file join $reports global/first]
write_timing_reports [file join $reports global/first]

# repair on global-route parasitics, with the tree's cells held
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_cells [[$iterm getInst] getName]
        }
    }
}
set tree_cells [lsort -unique $tree_cells]
puts "clock tree cells held: [llength $tree_cells]"
set_dont_touch $tree_cells
set scan_delays [get_cells -quiet {scan_delay_* scan_drive_*}]
if {[llength $scan_delays] > 0} {
    set_dont_touch $scan_delays
}

# Antennas on global routes: diodes, and repeaters on the long runs. The repair rounds then size what it added,
# so that no weak cell is left on a long net.
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin
    repair_timing -setup -setup_margin $route_setup_margin {*}$late_repair_timing_options
    set before_hold [instance_names]
    repair_timing -hold -hold_margin $route_hold_margin
    write_new_instances [file join $reports hold_cells_$round.txt] $before_hold
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $reports global congestion_$round.rpt]
    estimate_parasitics -global_routing
}
unset_dont_touch $tree_cells

check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_timing_reports [file join $reports global]
write_group_slack [file join $reports global groups.tsv]

# Detailed routing takes most of the run, so it starts only when setup at global route is near.
set setup_worst [worst_slack $setup_scene max -to [all_registers -data_pins]]
if {$setup_worst ne "NA" && $setup_worst < $route_least_global_slack} {
    error "setup at global route misses by $setup_worst ns: detailed routing is not started"
}
detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1

# Hold on extracted wires: the skew of the routed tree leaves a few ends short, so one round of repair
# follows and the router finishes the nets it touched.
file mkdir [file join $reports routed]
write_corner_parasitics [file join $reports routed]
read_corner_parasitics [file join $reports routed]
global_route -start_incremental

# Branch balance on the extracted wires, ahead of that repair, since placement estimates left branches up to
# 0.4 ns off the maximum extraction at ss, early on one run and late on the next (runs r32 and r33). Each round's
# changes are routed and extracted again before the next round, since a new or reconnected net is timed
# without its wire until then. Every round keeps the first round's target: a branch that loses its delay cells
# and stays late would otherwise raise the target of the next.
set branch_file [open [file join $build cts clock_branches.txt]]
set branches [read -nonewline $branch_file]
close $branch_file
set target ""
for {set round 1} {$round <= $routed_balance_rounds} {incr round} {
    set_mode $setup_scene
    lassign [balance_branches $branches {} $branch_cell_sizes $target] target balance_cells
    puts "routed branch balance $round: [llength $balance_cells] delay cells added"
    retune_offsets
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1
    write_corner_parasitics [file join $reports routed]
    read_corner_parasitics [file join $reports routed]
    global_route -start_incremental
}

# Slews on the extracted wires: a net that the global-route estimate put under its margin read 1.52 ns at ss in
# sign-off after routing (run r33), over the 1.5 ns limit. scan_en is constant in every scene, so timing gives
# its buffer tree no slew, while sign-off holds those pins to the limit too (1.77 ns at ss on a 538 um net of
# the tree in run r34). The repair therefore runs with scan_en free in the setup scene.
set_mode $setup_scene
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $routed_slew_margin
set_case_analysis 0 [get_ports scan_en]

set before_hold [instance_names]
repair_timing -hold -hold_margin $route_hold_margin
write_new_instances [file join $reports hold_cells_routed.txt] $before_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1

# Antennas on the routed wires, each repair followed by another pass of the router. The first repair runs
# even on a clean check, for its margin on the long met3 and met4 runs.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc [file join $reports route_drc.rpt] -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -droute_end_iter $route_end_iterations -verbose 1
    set violations [check_antennas -report_file [file join $reports antenna_$round.rpt]]
    puts "antenna check $round: $violations nets"
    if {$violations == 0} break
}

# fillers, supplies, and a last antenna check
filler_placement $filler_cells
global_connect
check_placement -verbose
set violations [check_antennas -report_file [file join $reports antenna.rpt]]
puts "antenna violations after routing: $violations"

save_stage $stage

# parasitics of the routed wires for the ECO stage, written after the database since extraction drops the
# router's patches
write_corner_parasitics $reports
