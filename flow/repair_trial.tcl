source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir timing.tcl]

# Trial of the setup repair after the tree on a tree database, without saving it: the repair of placement
# ("placement"), the same with every path through an SRAM output taken out of the setup checks for the repair
# ("placement_reads_apart"), or the repair after the tree ("late"). Prints the misses at ss and tt before and
# after, split into reads and other paths.
set trial $::env(REPAIR_TRIAL)
read_scene_views
read_db [stage_file cts odb]
set ::clock_tree_built 1
read_scene_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set srams [get_cells -filter "ref_name == $sram_master" *]
set douts [get_pins -of_objects $srams -filter "direction == output"]
if {[llength $srams] != 8 || [llength $douts] != 512} {
    error "repair trial: [llength $srams] SRAMs and [llength $douts] SRAM outputs found, 8 and 512 expected"
}

proc misses {when} {
    foreach scene {ss tt} {
        set reads 0
        set other 0
        set worst_other NA
        foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0] {
            if {[string match */dout* [get_full_name [get_property $path startpoint]]]} {
                incr reads
            } else {
                incr other
                set slack [get_property $path slack]
                if {$worst_other eq "NA" || $slack < $worst_other} {
                    set worst_other $slack
                }
            }
        }
        puts [format "repair trial %s %s: worst %s ns, reads missing %d, other endpoints missing %d, worst other %s" \
            $when $scene [worst_slack $scene max] $reads $other $worst_other]
    }
}

proc reads_apart {apart} {
    global douts
    foreach {scene corner variable} [active_scenes] {
        set_mode $scene
        if {$apart} {
            set_false_path -setup -through $douts
        } else {
            unset_path_exceptions -setup -through $douts
        }
    }
    set_mode $::setup_scene
}

switch $trial {
    placement { set options $repair_timing_options; set apart 0 }
    placement_reads_apart { set options $repair_timing_options; set apart 1 }
    late { set options $late_repair_timing_options; set apart 0 }
    default { error "unknown repair trial $trial" }
}
misses before
set cells [llength [get_cells *]]
if {$apart} {
    reads_apart 1
}
repair_timing -setup -setup_margin $cts_setup_margin {*}$options
if {$apart} {
    reads_apart 0
}
puts "repair trial $trial: cells before $cells, after [llength [get_cells *]]"
misses after
