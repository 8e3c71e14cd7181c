source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir timing.tcl]
source [file join $flow_dir clock_balance.tcl]
set reports [file join $build $stage]

read_scene_views
read_db [stage_file place odb]
read_scene_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# placed timing of the scheduled groups, on ideal clocks
write_group_slack [file join $reports groups_placed.tsv]

# A group may not split a single-cycle loop: no register outside it may both feed it and be fed by it. Scan
# inputs are left out, since the chains pass through the groups.
set loops [open [file join $reports group_loops.txt] w]
foreach {group patterns planned} $skew_groups {
    set cells [get_cells -of_objects [group_clock_pins $patterns]]
    set members [lmap cell $cells { get_full_name $cell }]
    set fed {}
    foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {SCD SCE}} {
            lappend fed [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set feeding [dict create]
    set functional [lmap pin [group_data_pins $cells] { expr {[get_property $pin lib_pin_name] in {SCD SCE} ? [continue] : $pin} }]
    foreach cell [get_fanin -to $functional -startpoints_only -only_cells] {
        dict set feeding [get_full_name $cell] 1
    }
    set partners [lsort -unique [lmap name $fed { expr {[dict exists $feeding $name] && $name ni $members ? $name : [continue]} }]]
    puts $loops "$group [llength $partners] [lrange $partners 0 9]"
    if {[llength $partners] > 0 && $planned != 0.0} {
        error "skew group $group shares a single-cycle loop with [lindex $partners 0]"
    }
}
close $loops

# clock tree
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
set_placement_padding -masters $tie_padding_masters -left 1 -right 1
set before_tree [instance_names]
source [file join $flow_dir clock_trunk.tcl]
set_placement_padding -masters $tie_padding_masters -left 1 -right 1
detailed_placement

# the builder makes the adc_clk and sat_clk trees
set tree_nets {}
foreach {clock mux} $scan_clock_muxes {
    if {$clock ne "core_clk"} {
        lappend tree_nets [get_full_name [get_nets -of_objects [get_ports $clock]]]
        lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $mux/X]]]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_cell -sink_clustering_size $clock_leaf_fanout \
    -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival along the trunk
foreach name [concat [list [dict get $scan_clock_muxes core_clk]] $trunk_cell_names] {
    set output [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    with_output_to_variable text [list report_arrival -scene $setup_scene -digits 3 $output]
    regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
    puts [format "trunk %-40s %-28s %s" $name [get_property [get_cells $name] ref_name] $late]
}

# Branch balance: every tap and gate is brought to the latest branch's mean arrival with delay cells at its
# input, since the tree's cells are placed by script and no builder balances the branches.
set_mode $setup_scene
lappend trunk_cell_names {*}[lindex [balance_branches $trunk_branch_cells {estimate_parasitics -placement}] 1]
set out [open [file join $reports clock_branches.txt] w]
puts $out $trunk_branch_cells
close $out
set_dont_touch $trunk_cell_names
estimate_parasitics -placement

# The tree builder moves the clock muxes, which stretches the scan_clk and test_mode nets into them. Those are
# no clocks in this mode, so they are repaired here, wire length included, ahead of the shift balance. Left to
# the repair at global route, two buf_2 on the scan_clk net put the core_clk tree 1.6 ns behind the others.
repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement

# late offsets: each leaf net's group sinks go behind a clock buffer, and the buffers alone or fed by a delay
# cell of each size are tried, keeping whichever lands nearest the plan
# Port registers stay at the base: port budgets count from the mean arrival at the registers, and sign-off
# holds every register that a data port reaches or that reaches an output (the first flop of each scan chain
# among them) within its port-skew limit of that mean.
set port_registers [dict create]
set data_inputs [lmap port [all_inputs] { expr {[get_name $port] in $mode_ports ? [continue] : $port} }]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_property $cell is_sequential]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
puts "late offsets: [dict size $port_registers] port registers stay at the base"

foreach {group patterns planned} $skew_groups {
    if {$planned == 0.0} continue
    set by_net [dict create]
    foreach pin [group_clock_pins $patterns] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $port_registers $cell]} {
            puts "skew group $group: $cell is a port register and stays at the base"
            continue
        }
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {$planned < 0.0} {
        if {$group ne "sram_clk"} {
            error "skew group $group: only sram_clk has a trunk of its own for an early offset"
        }
        continue
    }
    set driver_names {}
    set index 0
    dict for {net pins} $by_net {
        set driver [insert_buffer -buffer_cell $offset_driver_cell -load_pins $pins \
            -buffer_name ${group}_drive_$index -net_name ${group}_leaf_$index]
        lappend driver_names [get_full_name $driver]
        incr index
    }
    estimate_parasitics -placement
    set means [clock_means]
    set best [list "" [expr {[dict get $means $group] - [dict get $means -]}]]
    puts [format "skew group %s: the buffers alone give %.3f ns, planned %.3f ns" $group [lindex $best 1] $planned]

    set delay_names {}
    set index 0
    foreach driver_name $driver_names {
        set delay [insert_buffer -buffer_cell [lindex $offset_delay_cells 0] -load_pins [get_pins $driver_name/A] \
            -buffer_name ${group}_delay_$index -net_name ${group}_tap_$index]
        lappend delay_names [get_full_name $delay]
        incr index
    }
    foreach master_name $offset_delay_cells {
        set master [[ord::get_db] findMaster $master_name]
        foreach name $delay_names {
            [[ord::get_db_block] findInst $name] swapMaster $master
        }
        estimate_parasitics -placement
        set means [clock_means]
        set achieved [expr {[dict get $means $group] - [dict get $means -]}]
        puts [format "skew group %s: %s gives %.3f ns, planned %.3f ns" $group $master_name $achieved $planned]
        if {abs($achieved - $planned) < abs([lindex $best 1] - $planned)} {
            set best [list $master $achieved]
        }
    }
    if {[lindex $best 0] eq ""} {
        foreach name $delay_names {
            remove_offset_cell $name
        }
        set kind "buffers alone"
    } else {
        foreach name $delay_names {
            [[ord::get_db_block] findInst $name] swapMaster [lindex $best 0]
        }
        set kind [[lindex $best 0] getName]
    }
    puts [format "skew group %s: %d leaf nets, %s, %.3f ns" $group [llength $driver_names] $kind [lindex $best 1]]
}
estimate_parasitics -placement

# Port delays count from the mean arrival at the registers, which the constraints find once the tree is built.
# The shift scenes join here.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement

# mean scan_clk arrival at the shift scene over the given register clock pins
proc shift_mean {pins} {
    global shift_scene
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $shift_scene -digits 6 $pin]
        if {[regexp {\(scan_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $times] == 0} {
        error "shift balance: no scan_clk arrival at the sampled registers"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Shift balance: in the shift mode scan_clk drives all three trees through their muxes, and the adc_clk and
# sat_clk trees are much shallower than the core_clk tree. Delay cells go on the scan_clk input of each early
# mux, one at a time and each sized to land nearest the latest tree, so that hold between the domains and the
# port budgets hold in shift. The chain stands beside its mux, since a cell that the tool places itself can
# sit far up the scan_clk net and add a long wire of its own. A clock buffer ends the chain, because the tree
# builder may have copied the mux far from the original.
set samples [dict create]
set_mode $setup_scene
foreach {clock mux} $scan_clock_muxes {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set step [expr {max(1, [llength $pins] / $scan_balance_sample)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    dict set samples $clock $sample
}
set means [dict map {clock pins} $samples { shift_mean $pins }]
unset_dont_touch [dict get $scan_clock_muxes core_clk]
set target [tcl::mathfunc::max {*}[dict values $means]]
set scan_delay_names {}
foreach {clock mux} $scan_clock_muxes {
    set need [expr {$target - [dict get $means $clock]}]
    puts [format "shift balance: %s arrives %.3f ns before the latest tree" $clock $need]
    set loads [get_pins -of_objects [get_cells -quiet [list $mux clone_*_[string map {. _} $mux]]] -filter "lib_pin_name == A1"]
    set box [[[ord::get_db_block] findInst $mux] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set index 0
    if {$need > $scan_balance_tolerance} {
        set driver [insert_buffer -buffer_cell $offset_driver_cell -load_pins $loads -load_pins_on_diff_nets \
            -location $location -buffer_name scan_drive_$clock -net_name scan_drive_$clock]
        lappend scan_delay_names [get_full_name $driver]
        set loads [get_pins [get_full_name $driver]/A]
    }
    while {$need > $scan_balance_tolerance} {
        set delay [insert_buffer -buffer_cell [lindex $scan_delay_cells 0] -load_pins $loads -load_pins_on_diff_nets \
            -location $location -buffer_name scan_delay_${clock}_$index -net_name scan_delay_${clock}_$index]
        set delay_inst [[ord::get_db_block] findInst [get_full_name $delay]]
        set best ""
        foreach master_name $scan_delay_cells {
            $delay_inst swapMaster [[ord::get_db] findMaster $master_name]
            estimate_parasitics -placement
            set left [expr {$target - [shift_mean [dict get $samples $clock]]}]
            if {$best eq "" || abs($left) < abs([lindex $best 1])} {
                set best [list $master_name $left]
            }
        }
        if {abs([lindex $best 1]) >= abs($need)} {
            set output [$delay_inst findITerm X]
            set input_net [[$delay_inst findITerm A] getNet]
            set output_net [$output getNet]
            foreach iterm [$output_net getITerms] {
                if {$iterm ne $output} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $delay_inst
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            break
        }
        $delay_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        lappend scan_delay_names [get_full_name $delay]
        set need [lindex $best 1]
        puts [format "shift balance: %s gets %s, %.3f ns left" $clock [lindex $best 0] $need]
        set loads [get_pins [get_full_name $delay]/A]
        incr index
    }
}
estimate_parasitics -placement

# Setup at the slow scene and hold at every scene. The tree's cells are held so that repair keeps the
# measured offsets and balance.
set known [dict create]
foreach name $before_tree {
    dict set known $name 1
}
set tree_cells [lmap name [instance_names] { expr {[dict exists $known $name] ? [continue] : $name} }]
lappend tree_cells [dict get $scan_clock_muxes core_clk]
set_dont_touch $tree_cells
repair_timing -setup -setup_margin $cts_setup_margin {*}$late_repair_timing_options
set before_hold [instance_names]
repair_timing -hold -hold_margin $cts_hold_margin
write_new_instances [file join $reports hold_cells.txt] $before_hold
unset_dont_touch $tree_cells
if {[llength $scan_delay_names] > 0} {
    set_dont_touch $scan_delay_names
}

set_placement_padding -masters $tie_padding_masters -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_timing_reports $reports
write_group_slack [file join $reports groups.tsv]
write_clock_sinks [file join $reports clock_sinks.tsv]
write_cell_area [file join $reports cell_area.txt] [list [file join $reports hold_cells.txt]]
report_clock_skew -digits 3
report_wns -digits 3
report_tns -digits 3

save_stage $stage
