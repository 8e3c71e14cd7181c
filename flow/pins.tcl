proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    return $names
}

# core_clk enters near the x of the centroid of its sinks
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sum_x 0.0
set sinks 0
foreach cell [all_registers -clock core_clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr sinks
}
if {$sinks == 0} {
    error "core_clk reaches no register"
}
set centroid_x [expr {$sum_x / $sinks}]

# The pin goes to the middle of the south column gap nearest that centroid, so that the clock runs up the gap
# to the centre channel and never under a macro.
set south_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < [$die yMax] / 2} {
        lappend south_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set south_macros [lsort -integer -index 0 $south_macros]
set gap_x ""
foreach west [lrange $south_macros 0 end-1] east [lrange $south_macros 1 end] {
    set x [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu}]
    if {$gap_x eq "" || abs($x - $centroid_x) < abs($gap_x - $centroid_x)} {
        set gap_x $x
    }
}
if {$gap_x eq ""} {
    error "no column gap in the south macro row"
}
set clock_x $gap_x
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_ver_layer]]
set best_distance inf
foreach track [$track_grid getGridX] {
    set x [expr {$track / double($dbu)}]
    if {abs($x - $gap_x) < $best_distance} {
        set best_distance [expr {abs($x - $gap_x)}]
        set clock_x $x
    }
}
puts [format "core_clk: %d sinks, centroid x %.2f um, pin at x %.2f um" $sinks $centroid_x $clock_x]
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary

# interfaces by edge
set_io_pin_constraint -pin_names [port_names $adc_ports] -group -region [format "left:%.2f-%.2f" {*}$adc_span]
set_io_pin_constraint -pin_names [port_names $satellite_ports] -group \
    -region [format "top:%.2f-%.2f" [expr {$die_width - $satellite_span}] [expr {$die_width - $pin_corner_avoidance}]]
set_io_pin_constraint -pin_names [port_names $stream_ports] -group \
    -region [format "bottom:%.2f-%.2f" [expr {$die_width - $stream_span}] [expr {$die_width - $pin_corner_avoidance}]]
set_io_pin_constraint -pin_names [port_names $config_ports] -group \
    -region [format "bottom:%.2f-%.2f" {*}$config_span]
set_io_pin_constraint -pin_names [port_names $test_ports] -group \
    -region [format "bottom:%.2f-%.2f" [expr {$clock_x - $test_span}] [expr {$clock_x + $test_span}]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_avoidance
