# core_clk tree: the clock mux at the pin and a buffer beside it, one inverter there driving up the column gap to the centre
# channel, a binary tree of inverters along the channel whose leaves are the taps, a short tree of its own to
# the clock gates, and below each tap and each gate two levels of cells over clusters of registers.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a clock cell at the given place, fed from a net, driving a new net of its own
proc trunk_cell {master_name name location input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input_net
    [output_iterm $cell] connect $net
    $cell setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $cell setPlacementStatus PLACED
    lappend ::trunk_cell_names $name

    # a cell inside a placement region joins its group, or legalization moves it out
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= [lindex [$cell getLocation] 0] && [lindex [$cell getLocation] 0] <= [$box xMax] &&
                [$box yMin] <= [lindex [$cell getLocation] 1] && [lindex [$cell getLocation] 1] <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $cell
            }
        }
    }
    return $net
}

# repeaters every max_segment along an L-shaped way, x first, then the end cell; returns the end cell's net
proc trunk_wire {name from to input_net master_name} {
    global trunk_max_segment
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil($length / $trunk_max_segment)))}]
    set net $input_net
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set along [expr {$length * $piece / double($pieces)}]
        set dx [expr {abs($x1 - $x0)}]
        if {$along <= $dx} {
            set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
        } else {
            set rest [expr {$along - $dx}]
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
        set net [trunk_cell $master_name ${name}_rep$piece $point $net]
    }
    return [trunk_cell $master_name $name $to $net]
}

# Clusters: registers and macro clock pins, at the pin, are split at the median of the longer side until a group fits a leaf cell in count and
# span, and the leaves are split the same way into groups for the cells between.
proc split_groups {points limit span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_groups [lrange $sorted $half end] $limit $span]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc inversions_to_root {net} {
    global root_net
    set count 0
    while {$net ne $root_net} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match *inv* [[$driver getMaster] getName]]} {
            incr count
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return $count
}

# The registers on a net move to leaf cells, and the leaves to cells between them and the net's driver. A
# driver with more than branch_drive_limit cells between gets copies beside the further groups, fed from its
# own input. Returns the driver and its copies.
proc cluster_tree {name net middle_fanout} {
    global leaf_fanout leaf_span middle_span middle_cell leaf_inverter_cell leaf_buffer_cell branch_drive_limit
    global macro_leaf_inverter_cell macro_leaf_buffer_cell
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [concat [centre_of [$iterm getBBox]] [list $iterm]]
    }
    if {[llength $points] == 0} {
        return {}
    }
    set driver [[$net getFirstOutput] getInst]
    set driver_input [[$driver findITerm A] getNet]
    set inverting [expr {([inversions_to_root $net] + 1) % 2}]
    set leaf_cell [expr {$inverting ? $leaf_inverter_cell : $leaf_buffer_cell}]
    set macro_leaf_cell [expr {$inverting ? $macro_leaf_inverter_cell : $macro_leaf_buffer_cell}]
    set leaves [lmap group [split_groups $points $leaf_fanout $leaf_span] { concat [centroid $group] [list $group] }]
    set middles [lmap group [split_groups $leaves $middle_fanout $middle_span] { concat [centroid $group] [list $group] }]
    set drivers {}
    set index 0
    foreach share [split_groups $middles $branch_drive_limit 1e9] {
        if {[llength $drivers] == 0} {
            set share_net $net
            lappend drivers [$driver getName]
        } else {
            set copy ${name}_copy[llength $drivers]
            set share_net [trunk_cell [[$driver getMaster] getName] $copy [centroid $share] $driver_input]
            lappend drivers $copy
        }
        foreach middle $share {
            set middle_net [trunk_cell $middle_cell ${name}_mid$index [lrange $middle 0 1] $share_net]
            set leaf_index 0
            foreach leaf [lindex $middle 2] {
                set cell $leaf_cell
                foreach point [lindex $leaf 2] {
                    if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
                        set cell $macro_leaf_cell
                    }
                }
                set leaf_net [trunk_cell $cell ${name}_leaf${index}_$leaf_index [lrange $leaf 0 1] $middle_net]
                foreach point [lindex $leaf 2] {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $leaf_net
                }
                incr leaf_index
            }
            incr index
        }
    }
    return $drivers
}

set trunk_cell_names {}

# the functional clock's mux, at the pin
set mux [$block findInst [dict get $scan_clock_muxes core_clk]]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [centre_of $pin_box] pin_x pin_y
set core [$block getCoreArea]
set mux_width [expr {[[$mux getMaster] getWidth] / double($dbu)}]
$mux setLocation [expr {round(($pin_x - $mux_width / 2.0) * $dbu)}] [$core yMin]
$mux setPlacementStatus PLACED
set mux_net [[output_iterm $mux] getNet]
$mux_net setSigType CLOCK

# The mux (a mux2_4) is weak: into the four root inverters' inputs (0.17 pF) it took 0.87 ns and gave them
# 0.77 ns of slew at ss (run r14). A strong buffer beside it takes that load, and every sink of the mux's net
# moves to the buffer's net, which is the tree's root net from here on.
set mux_centre [centre_of [$mux getBBox]]
set root_net [trunk_cell $mux_driver_cell core_clk_mux_drive [list [expr {$pin_x - 12.0}] \
    [expr {[lindex $mux_centre 1] + 5.0}]] $mux_net]
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "core_clk_mux_drive"} continue
    $iterm disconnect
    $iterm connect $root_net
}

# sinks of the root net: clock gates, and the clock pins of registers and macros
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend sinks $iterm
    }
}
puts "core_clk trunk: [llength $sinks] sinks and [llength $gates] clock gates on [$root_net getName]"

# each gate moves to the centroid of its registers
set sink_xs {}
foreach gate $gates {
    set xs {}
    set ys {}
    foreach iterm [[[output_iterm $gate] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend sink_xs {*}$xs
}
foreach iterm $sinks {
    lappend sink_xs [lindex [centre_of [[$iterm getInst] getBBox]] 0]
}

# span of the trunk along the channel, and the channel's centre line between the macro rows
set sink_xs [lsort -real $sink_xs]
set span_low [lindex $sink_xs [expr {int([llength $sink_xs] * $trunk_span_quantile)}]]
set span_high [lindex $sink_xs [expr {int([llength $sink_xs] * (1.0 - $trunk_span_quantile))}]]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set south_top 0.0
set north_bottom 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) < $middle_y} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
}
set channel_y [expr {($south_top + $north_bottom) / 2.0}]
puts [format "core_clk trunk: taps from x %.0f to %.0f um along y %.0f um" $span_low $span_high $channel_y]

# binary tree: each node drives two children at the middles of its halves, and the leaves are the taps
set taps {}
proc trunk_node {name low high level net} {
    global trunk_levels trunk_buffer_cell channel_y taps
    set middle [expr {($low + $high) / 2.0}]
    if {$level == $trunk_levels} {
        lappend taps [list $low $high $net]
        return
    }
    foreach {half_low half_high suffix} [list $low $middle 0 $middle $high 1] {
        set child [expr {($half_low + $half_high) / 2.0}]
        set child_net [trunk_wire ${name}_$suffix [list $middle $channel_y] [list $child $channel_y] $net $trunk_buffer_cell]
        trunk_node ${name}_$suffix $half_low $half_high [expr {$level + 1}] $child_net
    }
}
# Each half of the trunk has its own inverter at the mux, which drives the riser up the column gap and the half's
# first node. One inverter for both took 0.52 ns into 0.53 pF at ss on the maximum extraction, and its 0.57 ns of
# slew cost the next level another 0.58 ns (run r32).
set span_middle [expr {($span_low + $span_high) / 2.0}]
foreach {half_low half_high suffix} [list $span_low $span_middle 0 $span_middle $span_high 1] {
    set half_root_net [trunk_cell $trunk_buffer_cell core_clk_trunk_root$suffix \
        [list [expr {$pin_x - 5.0 + 10.0 * $suffix}] [expr {[lindex $mux_centre 1] + 5.0}]] $root_net]
    set child [expr {($half_low + $half_high) / 2.0}]
    set child_net [trunk_wire core_clk_trunk_node_$suffix [list $span_middle $channel_y] [list $child $channel_y] \
        $half_root_net $trunk_buffer_cell]
    trunk_node core_clk_trunk_node_$suffix $half_low $half_high 1 $child_net
}

proc nearest_span {spans x} {
    set best ""
    foreach span $spans {
        lassign $span low high net
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# Early SRAM clock: where the schedule plans sram_clk early, the macros' clock pins leave the taps for a trunk
# of their own along the channel, from a buffer at the mux through sram_trunk_levels of inverters, whose leaves
# drive the pins with no cells between. It skips the main trunk's last level and the two cells over each cluster.
set sram_planned 0.0
foreach {group patterns planned} $skew_groups {
    if {$group eq "sram_clk"} {
        set sram_planned $planned
    }
}
if {$sram_planned < 0.0} {
    set sram_sinks [lmap iterm $sinks { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    set sinks [lmap iterm $sinks { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
    set sram_xs [lsort -real [lmap iterm $sram_sinks { lindex [centre_of [[$iterm getInst] getBBox]] 0 }]]
    set sram_root_net [trunk_cell $sram_root_cell core_clk_sram_root [list [expr {$pin_x + 12.0}] \
        [expr {[lindex $mux_centre 1] + 5.0}]] $root_net]
    set main_taps $taps
    set main_levels $trunk_levels
    set taps {}
    set trunk_levels $sram_trunk_levels
    trunk_node core_clk_sram_node [lindex $sram_xs 0] [lindex $sram_xs end] 0 $sram_root_net
    set trunk_levels $main_levels
    foreach iterm $sram_sinks {
        set net [nearest_span $taps [lindex [centre_of [[$iterm getInst] getBBox]] 0]]
        if {[inversions_to_root $net] % 2} {
            error "core_clk tree: the SRAM trunk inverts the clock at [$net getName]"
        }
        $iterm disconnect
        $iterm connect $net
    }
    puts "core_clk tree: [llength $sram_sinks] SRAM clock pins on [llength $taps] taps of their own"
    set taps $main_taps
}

# sinks to the tap over them
foreach iterm $sinks {
    set net [nearest_span $taps [lindex [centre_of [[$iterm getInst] getBBox]] 0]]
    $iterm disconnect
    $iterm connect $net
}

# The gates and the cells behind them take about 0.6 ns longer than a tap, so they have a short tree of their
# own: for each group of nearby gates, an inverter at the mux and one beside the group.
set gate_groups {}
foreach gate $gates {
    set location [centre_of [$gate getBBox]]
    set joined 0
    for {set index 0} {$index < [llength $gate_groups]} {incr index} {
        set members [lindex $gate_groups $index]
        lassign [centroid [lmap member $members { centre_of [$member getBBox] }]] x y
        if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= $gate_group_radius} {
            lset gate_groups $index [concat $members [list $gate]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend gate_groups [list $gate]
    }
}
set index 0
foreach members $gate_groups {
    set gate_root_net [trunk_cell $trunk_buffer_cell core_clk_gate_root$index [list [expr {$pin_x + 10.0 * ($index + 1)}] \
        [expr {[lindex $mux_centre 1] + 5.0}]] $root_net]
    set feed_net [trunk_cell $trunk_buffer_cell core_clk_gate_feed$index \
        [centroid [lmap member $members { centre_of [$member getBBox] }]] $gate_root_net]
    foreach gate $members {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $feed_net
    }
    incr index
}
puts "core_clk tree: [llength $gates] gates in [llength $gate_groups] groups"

# taps without registers go; the others and the gates get their clusters
set branch_cells {}
foreach tap $taps {
    set net [lindex $tap 2]
    set cell [[$net getFirstOutput] getInst]
    set name [$cell getName]
    set drivers [cluster_tree $name $net $middle_fanout]
    if {[llength $drivers] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set trunk_cell_names [lsearch -all -inline -not -exact $trunk_cell_names $name]
        continue
    }
    lappend branch_cells {*}$drivers
}

# A trunk node whose net carries more than trunk_node_drive_limit taps and tap copies gets copies of its own, each
# beside a share of them and fed from the node's input, so that no one inverter drives a crowded part of the
# channel (12 loads over 1,800 um of wire took 0.7 ns at ss into the next level).
foreach name $trunk_cell_names {
    if {![regexp {^core_clk_trunk_node_[01](_[01])*$} $name]} continue
    set node [$block findInst $name]
    set node_net [[output_iterm $node] getNet]
    set points {}
    foreach iterm [$node_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [concat [centre_of [[$iterm getInst] getBBox]] [list $iterm]]
    }
    if {[llength $points] <= $trunk_node_drive_limit} continue
    set node_input [[$node findITerm A] getNet]
    set count 0
    foreach share [lrange [split_groups $points $trunk_node_drive_limit 1e9] 1 end] {
        incr count
        set copy_net [trunk_cell [[$node getMaster] getName] ${name}_split$count [centroid $share] $node_input]
        foreach point $share {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    puts "core_clk trunk: $name split into [expr {$count + 1}] for [llength $points] loads"
}

# A gate drives one buffer beside it, which drives the cells between, since the gate is slow into a load.
set index 0
foreach gate $gates {
    if {[inversions_to_root [[$gate findITerm CLK] getNet]] % 2} {
        error "core_clk tree: gate [$gate getName] is fed an inverted clock"
    }
    set gate_net [[output_iterm $gate] getNet]
    set driver_net [trunk_cell $gate_driver_cell core_clk_gate${index}_drive [centre_of [$gate getBBox]] $gate_net]
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "core_clk_gate${index}_drive"} continue
        $iterm disconnect
        $iterm connect $driver_net
    }
    cluster_tree core_clk_gate$index $driver_net $middle_fanout
    lappend branch_cells [$gate getName]
    incr index
}
set trunk_branch_cells $branch_cells
set_dont_touch [list [$mux getName]]
puts "core_clk tree: [llength $trunk_cell_names] cells, [llength $branch_cells] branches"
