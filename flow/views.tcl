source [file join [file dirname [file normalize [info script]]] setup.tcl]
set handoff [file join $build handoff]

# one corner a session, or the fast model takes the slow clock-to-output times
set corner $::env(VIEW_CORNER)
set corner_libraries {
    ss_100C_1v60 SLOW_LIB
    tt_025C_1v80 TYPICAL_LIB
    ff_n40C_1v95 FAST_LIB
}
read_liberty $::env([dict get $corner_libraries $corner])
read_liberty $::env(SRAM_LIB)
read_db [stage_file final odb]
read_spef [file join $build final $design_top.spef]

set ::clock_tree_built 1
set ::env(TIMING_CORNER) $corner
read_sdc [file join $root constraints/func.sdc]

write_timing_model -library_name ${design_top}_$corner [file join $handoff ${design_top}_$corner.lib]
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef [file join $handoff $design_top.lef]
}
