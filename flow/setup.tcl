set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source [file join $flow_dir settings/common.tcl]
# build folder of the run; the Makefile passes its own
set build [expr {[info exists ::env(FLOW_BUILD)] ? [file normalize $::env(FLOW_BUILD)] : [file join $root build/flow]}]
set stage $::env(STAGE)
set_thread_count $thread_count

proc stage_file {stage suffix} {
    global build design_top
    return [file join $build $stage $design_top.$suffix]
}

# database, DEF and netlist of a finished stage
proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}

proc read_timing_views {} {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
}

# constraints of the functional mode, and wire values of the kit
proc read_constraints {} {
    global root
    set ::env(TIMING_CORNER) ss_100C_1v60
    read_sdc [file join $root constraints/func.sdc]
    set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/sky130hd]
    source [file join $platform setRC.tcl]
}

# options of the repair step that belong to the tool in use
set repair_timing_options [expr {[info exists ::env(REPAIR_TIMING_OPTIONS)] ? $::env(REPAIR_TIMING_OPTIONS) : ""}]

proc run_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        puts "hook $name: $::env($name)"
        uplevel #0 [list source $::env($name)]
    }
}
