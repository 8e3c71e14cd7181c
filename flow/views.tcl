source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/cts.tcl]
source [file join $flow_dir timing.tcl]
set handoff [file join $build handoff]
set work [file join $handoff work]
file mkdir $work

# standard-cell Liberty of each corner, by make variable
set corner_views {
    ss_100C_1v60 SLOW_LIB
    tt_025C_1v80 TYPICAL_LIB
    ff_n40C_1v95 FAST_LIB
}
set step $::env(VIEW_STEP)

proc corner_scenes {scenes corner} {
    set kept {}
    foreach {scene scene_corner variable} $scenes {
        if {$scene_corner eq $corner} {
            lappend kept $scene $scene_corner $variable
        }
    }
    return $kept
}

proc mode_of {scene} {
    global shift_scenes
    return [expr {$scene in [lmap {name corner variable} $shift_scenes { set name }] ? "shift" : "func"}]
}

proc read_corner_views {corner} {
    global corner_views
    read_liberty $::env([dict get $corner_views $corner])
    read_liberty [sram_view $corner]
}

# worst setup and hold slack of the mode, and of the read paths from the SRAMs
proc write_slack {path corner scenes} {
    global sram_master
    set srams [get_cells -filter "ref_name == $sram_master" *]
    set out [open $path w]
    foreach {scene scene_corner variable} $scenes {
        puts $out [join [list [mode_of $scene] $corner [worst_slack $scene max] [worst_slack $scene min] \
            [worst_slack $scene max -from $srams] [worst_slack $scene min -from $srams]] \t]
    }
    close $out
}

switch $step {
    layout {
        read_db [stage_file final odb]

        # netlists
        write_verilog [file join $handoff $design_top.v]
        write_verilog -include_pwr_gnd [file join $handoff ${design_top}_pg.v]

        # abstract, and the supply straps that scripts/lef_abstract.py turns into its power pins
        write_abstract_lef -bloat_occupied_layers [file join $work $design_top.lef]
        set block [ord::get_db_block]
        set dbu [$block getDefUnits]
        set out [open [file join $work supply_shapes.txt] w]
        foreach net_name {VPWR VGND} {
            foreach wire [[$block findNet $net_name] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} {
                        continue
                    }
                    set layer [[$box getTechLayer] getName]
                    if {$layer in {met4 met5}} {
                        puts $out [join [list $net_name $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                            expr {double($value) / $dbu}
                        }]] " "]
                    }
                }
            }
        }
        close $out

        # parasitics at each corner, on the kit's rules of that corner
        write_corner_parasitics $handoff
    }

    constraints {
        # The flow's own constraints, resolved in a session with this corner alone and its parasitics, as the
        # final stage reads them.
        set corner $::env(VIEW_CORNER)
        set timing_scenes [corner_scenes $timing_scenes $corner]
        set shift_scenes [corner_scenes $shift_scenes $corner]
        read_scene_views
        read_db [stage_file final odb]
        set ::clock_tree_built 1
        read_scene_constraints
        read_corner_parasitics [file join $build final]

        foreach {scene scene_corner variable} [active_scenes] {
            write_sdc -mode $scene [file join $handoff ${design_top}_[mode_of $scene]_$corner.sdc]
        }
        write_slack [file join $work flow_slack_$corner.tsv] $corner [active_scenes]
    }

    check {
        # the written constraints alone, in a new session
        set corner $::env(VIEW_CORNER)
        read_corner_views $corner
        read_db [stage_file final odb]
        set scenes {}
        foreach {scene scene_corner variable} [concat [corner_scenes $timing_scenes $corner] [corner_scenes $shift_scenes $corner]] {
            set sdc [file join $handoff ${design_top}_[mode_of $scene]_$corner.sdc]
            read_sdc -mode $scene $sdc
            define_scene $scene -mode $scene -liberty [list $::env($variable) [sram_view $corner]]
            lappend scenes $scene $scene_corner $variable
        }
        foreach {scene scene_corner variable} $scenes {
            read_spef -corner $scene [corner_spef [file join $build final] $corner]
        }
        write_slack [file join $work read_slack_$corner.tsv] $corner $scenes

        # same worst slack as the session that wrote them, to the written precision
        set in [open [file join $work flow_slack_$corner.tsv]]
        set expected [split [string trim [read $in]] "\n"]
        close $in
        set in [open [file join $work read_slack_$corner.tsv]]
        set found [split [string trim [read $in]] "\n"]
        close $in
        if {[llength $expected] == 0 || [llength $expected] != [llength $found]} {
            error "written constraints at $corner: [llength $found] modes timed, [llength $expected] expected"
        }
        foreach want $expected got $found {
            lassign $want mode - setup hold sram_setup sram_hold
            lassign $got - - read_setup read_hold read_sram_setup read_sram_hold
            foreach {check flow_value read_value} [list setup $setup $read_setup hold $hold $read_hold \
                "SRAM read setup" $sram_setup $read_sram_setup "SRAM read hold" $sram_hold $read_sram_hold] {
                if {![string is double -strict $flow_value] || ![string is double -strict $read_value]
                    || abs($flow_value - $read_value) > 0.0005} {
                    error "written $mode constraints at $corner: $check slack $read_value ns, the flow's $flow_value ns"
                }
            }
            puts "written $mode constraints at $corner: setup $read_setup ns, hold $read_hold ns,\
                from the SRAMs $read_sram_setup and $read_sram_hold ns, as in the flow"
        }
    }

    model {
        # The timing model takes the functional constraints without their driving cells, which it would
        # otherwise count into every arc from an input, and the parasitics of its corner.
        set corner $::env(VIEW_CORNER)
        read_corner_views $corner
        read_db [stage_file final odb]
        set in [open [file join $handoff ${design_top}_func_$corner.sdc]]
        set out [open [file join $work model_$corner.sdc] w]
        foreach line [split [read $in] "\n"] {
            if {![string match "set_driving_cell *" $line]} {
                puts $out $line
            }
        }
        close $in
        close $out
        read_sdc [file join $work model_$corner.sdc]
        read_spef [file join $handoff ${design_top}_$corner.spef]
        write_timing_model -library_name ${design_top}_$corner [file join $work ${design_top}_$corner.lib]
    }

    default {
        error "unknown view step $step"
    }
}
