# SRAM instances by master, keyed by the wrapper that holds each one
set sram_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {^([^./]+)} [$inst getName] -> wrapper
    if {[dict exists $sram_insts $wrapper]} {
        error "two SRAM macros under $wrapper"
    }
    dict set sram_insts $wrapper $inst
}
set planned [concat {*}$macro_columns]
if {[lsort [dict keys $sram_insts]] ne [lsort $planned]} {
    error "SRAM macros [lsort [dict keys $sram_insts]] do not match the plan [lsort $planned]"
}

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# rows: the top edge of each macro lies just above a multiple of the grid step
proc grid_top {wanted} {
    global macro_grid_step macro_grid_offset
    return [expr {round(($wanted - $macro_grid_offset) / $macro_grid_step) * $macro_grid_step + $macro_grid_offset}]
}
set south_top [grid_top [expr {$macro_edge_gap + $macro_height}]]
set south_bottom [expr {$south_top - $macro_height}]
set north_top [grid_top [expr {$die_height - $macro_edge_gap}]]
set north_bottom [expr {$north_top - $macro_height}]
set centre_channel [expr {$north_bottom - $south_top}]
if {$centre_channel < $min_centre_channel} {
    error [format "centre channel %.1f um is under %.1f um: the outline is too low for two macro rows" $centre_channel $min_centre_channel]
}

# columns: packed against the east region, leaving the west region to the front end
set column_pitch [expr {$macro_width + $macro_column_gap}]
set columns [llength $macro_columns]
set east_edge [expr {$die_width - $east_region}]
set west_edge [expr {$east_edge - $columns * $macro_width - ($columns - 1) * $macro_column_gap}]
set west_edge [expr {$margin_x + floor(($west_edge - $margin_x) / $site_width) * $site_width}]
if {$west_edge < $min_west_region} {
    error [format "west region %.1f um is under %.1f um" $west_edge $min_west_region]
}
puts [format "macro rows at y %.2f and %.2f, centre channel %.2f um, west region %.2f um" \
    $south_bottom $north_bottom $centre_channel $west_edge]

set column 0
foreach pair $macro_columns {
    set x [expr {$west_edge + $column * $column_pitch}]
    foreach wrapper $pair y [list $south_bottom $north_bottom] orientation [list $south_orientation $north_orientation] {
        set inst [dict get $sram_insts $wrapper]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
    incr column
}

# halos as hard blockages, so that global placement keeps cells off the macro edges
dict for {wrapper inst} $sram_insts {
    set box [$inst getBBox]
    set region [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    create_blockage -region $region -inst [$inst getName]
}

# soft blockages at both mouths of each column gap
for {set gap 1} {$gap < $columns} {incr gap} {
    set x1 [expr {$west_edge + $gap * $column_pitch - $macro_column_gap + $macro_halo}]
    set x2 [expr {$west_edge + $gap * $column_pitch - $macro_halo}]
    foreach {y1 y2} [list \
        $south_bottom [expr {$south_bottom + $mouth_depth}] \
        [expr {$south_top - $mouth_depth}] $south_top \
        $north_bottom [expr {$north_bottom + $mouth_depth}] \
        [expr {$north_top - $mouth_depth}] $north_top] {
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    }
}
