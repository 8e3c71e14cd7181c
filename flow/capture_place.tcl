# Read captures beside their SRAM: the registers named by capture_register_pattern that a macro's pins named by
# capture_pin_pattern drive are packed in capture_rows rows, capture_offset um beyond the macro edge that holds
# the pins and centred on them, in the pins' order, so that each read's wire is short and needs no buffer.
# Detailed placement legalizes them afterwards.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    set pairs {}
    foreach iterm [$inst getITerms] {
        if {![string match $capture_pin_pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "capture_place: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {$flop ne $inst && [string match $capture_register_pattern [$flop getName]]} {
                lappend pairs [list $pin_x $pin_y $flop]
            }
        }
    }
    if {[llength $pairs] == 0} {
        continue
    }
    set pairs [lsort -integer -index 0 $pairs]
    set columns [expr {([llength $pairs] + $capture_rows - 1) / $capture_rows}]
    set pitch 0
    set centre 0
    foreach pair $pairs {
        set master [[lindex $pair 2] getMaster]
        set pitch [expr {max($pitch, [$master getWidth] + [[$master getSite] getWidth])}]
        set centre [expr {$centre + [lindex $pair 0]}]
    }
    set centre [expr {$centre / [llength $pairs]}]
    set north [expr {[lindex $pairs 0 1] > $y_mid}]
    set index 0
    foreach pair $pairs {
        set flop [lindex $pair 2]
        set column [expr {$index / $capture_rows}]
        set row [expr {$index % $capture_rows}]
        set x [expr {round($centre + ($column - ($columns - 1) / 2.0) * $pitch - [[$flop getMaster] getWidth] / 2.0)}]
        set height [[$flop getMaster] getHeight]
        if {$north} {
            set y [expr {[$box yMax] + round($capture_offset * $dbu) + $row * $height}]
        } else {
            set y [expr {[$box yMin] - round($capture_offset * $dbu) - ($row + 1) * $height}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr index
        incr moved
    }
}
if {$moved == 0} {
    error "capture_place: no register matches $capture_register_pattern on a pin $capture_pin_pattern"
}
puts "capture_place: $moved read capture registers beside their SRAM pins, $capture_rows rows each"
