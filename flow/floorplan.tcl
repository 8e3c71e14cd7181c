source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir settings/floorplan.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_timing_views
read_verilog [file join $build synth $design_top.v]
link_design $design_top
read_constraints

# scan flops are part of the starting netlist, so the core is sized with them
run_hook SCAN_SWAP_TCL

# areas from the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# a 4:1 die whose core, inside margins on the site and row grid, holds cells and macros at the target utilization.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a $aspect_ratio
set b [expr {2.0 * $margin_x + 2.0 * $a * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height_raw [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(round(($die_height_raw - 2.0 * $margin_y) / $row_height))}]
if {[info exists core_rows]} {
    set rows $core_rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$a * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_box [list 0 0 $die_width $die_height]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die_box -core_area $core_box -site $site

foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

source [file join $flow_dir macros.tcl]

save_stage $stage
