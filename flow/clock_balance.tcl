proc centre_of {box} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# registers and macro pins below a clock cell, through the tree's buffers and inverters
proc clock_cell_sinks {name} {
    set found {}
    set nets [list [[output_iterm [[ord::get_db_block] findInst $name]] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend nets [[output_iterm $inst] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# a clock cell's own delay, input to output, midway between early and late
proc cell_delay {name} {
    global setup_scene
    set inst [[ord::get_db_block] findInst $name]
    set times {}
    foreach iterm [list [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}] \
        [output_iterm $inst]] {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        # the rising clock edge arrives as a rise or, behind an odd number of inverters, as a fall
        with_output_to_variable text [list report_arrival -scene $setup_scene -digits 6 $pin]
        if {![regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
            error "no core_clk arrival at [get_full_name $pin]"
        }
        if {[string is double -strict $rise_late]} {
            lappend times [expr {($rise_early + $rise_late) / 2.0}]
        } elseif {[string is double -strict $fall_late]} {
            lappend times [expr {($fall_early + $fall_late) / 2.0}]
        } else {
            error "no core_clk arrival at [get_full_name $pin]"
        }
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}

proc mean_arrival {pin_names} {
    global setup_scene
    set times {}
    foreach name $pin_names {
        with_output_to_variable text [list report_arrival -scene $setup_scene -digits 6 [get_pins $name]]
        if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $times] == 0} {
        error "no core_clk arrival at the sinks of [lindex $pin_names 0]"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay cells take their names from the branch's cell with every character other than a letter, digit or
# underscore replaced, since a bracket in a new net's name breaks the parasitics file of sign-off.
proc balance_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _]_balance
}

# delay cells that a branch has at its input, nearest the branch last
proc balance_cells {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set cells {}
    while {1} {
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match [balance_name $name]_* [[$driver getInst] getName]]} {
            break
        }
        set inst [$driver getInst]
        set cells [linsert $cells 0 [$inst getName]]
    }
    return $cells
}

# Brings each branch within branch_tolerance of the latest branch that has no delay cells, or of a target that
# the caller gives: first the masters of the delay cells that a branch has, nearest the branch first, removing
# those of a branch still late, then new cells where it is still early. Returns the target and the new cells.
proc balance_branches {branches estimate {branch_cell_sizes {}} {target ""}} {
    global branch_delay_cells branch_tolerance
    set block [ord::get_db_block]
    set sinks [dict create]
    set means [dict create]
    set free {}
    foreach name $branches {
        dict set sinks $name [clock_cell_sinks $name]
        dict set means $name [mean_arrival [dict get $sinks $name]]
        if {[llength [balance_cells $name]] == 0} {
            lappend free [dict get $means $name]
        }
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[expr {[llength $free] > 0 ? $free : [dict values $means]}]]
    }
    puts [format "branch balance: target %.3f ns" $target]
    set added {}
    foreach name $branches {
        set left [expr {$target - [dict get $means $name]}]
        puts [format "branch %s: %d sinks, mean %.3f ns, %.3f ns before the target" $name \
            [llength [dict get $sinks $name]] [dict get $means $name] $left]
        if {abs($left) <= $branch_tolerance} continue
        set cells [balance_cells $name]
        set index [llength $cells]
        foreach cell [lreverse $cells] {
            set inst [$block findInst $cell]
            set best ""
            foreach master_name $branch_delay_cells {
                $inst swapMaster [[ord::get_db] findMaster $master_name]
                eval $estimate
                set trial [expr {$target - [mean_arrival [dict get $sinks $name]]}]
                if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
                    set best [list $master_name $trial]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            set left [lindex $best 1]

            # a branch still late loses the cell, unless it would then land further from the target
            if {$left < -$branch_tolerance && abs($left + [cell_delay $cell]) < abs($left)} {
                set input_net [[$inst findITerm A] getNet]
                set output_net [[output_iterm $inst] getNet]
                foreach iterm [$output_net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    $iterm disconnect
                    $iterm connect $input_net
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output_net
                eval $estimate
                set trial [expr {$target - [mean_arrival [dict get $sinks $name]]}]
                puts [format "branch %s: %s removed, %.3f ns left" $name $cell $trial]
                set left $trial
                incr index -1
                continue
            }
            puts [format "branch %s: %s now %s, %.3f ns left" $name $cell [lindex $best 0] $left]
        }
        # finer steps: a weaker branch cell of the same kind
        set inst [$block findInst $name]
        set sizes [lsearch -all -inline -glob $branch_cell_sizes [regsub {_[0-9]+$} [[$inst getMaster] getName] _*]]
        if {$left > $branch_tolerance && [llength $sizes] > 1} {
            set best [list [[$inst getMaster] getName] $left]
            foreach master_name $sizes {
                $inst swapMaster [[ord::get_db] findMaster $master_name]
                eval $estimate
                set trial [expr {$target - [mean_arrival [dict get $sinks $name]]}]
                if {abs($trial) < abs([lindex $best 1])} {
                    set best [list $master_name $trial]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            set left [lindex $best 1]
            puts [format "branch %s: %s, %.3f ns left" $name [lindex $best 0] $left]
        }

        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        while {$left > $branch_tolerance && $index < 4} {
            set location [centre_of [$inst getBBox]]
            set delay [insert_buffer -buffer_cell [lindex $branch_delay_cells 0] -load_pins [get_pins $name/$input] \
                -location $location -buffer_name [balance_name $name]_$index -net_name [balance_name $name]_$index]
            set delay_inst [$block findInst [get_full_name $delay]]
            lappend added [$delay_inst getName]
            set best ""
            foreach master_name $branch_delay_cells {
                $delay_inst swapMaster [[ord::get_db] findMaster $master_name]
                eval $estimate
                set trial [expr {$target - [mean_arrival [dict get $sinks $name]]}]
                if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
                    set best [list $master_name $trial]
                }
            }
            # a cell that overshoots by more than the branch was early goes again
            if {abs([lindex $best 1]) >= abs($left)} {
                set output_net [[output_iterm $delay_inst] getNet]
                set input_net [[$delay_inst findITerm A] getNet]
                foreach iterm [$output_net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    $iterm disconnect
                    $iterm connect $input_net
                }
                odb::dbInst_destroy $delay_inst
                odb::dbNet_destroy $output_net
                set added [lrange $added 0 end-1]
                eval $estimate
                puts [format "branch %s: no delay cell, %.3f ns left" $name $left]
                break
            }
            $delay_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            set left [lindex $best 1]
            puts [format "branch %s: %s, %.3f ns left" $name [lindex $best 0] $left]
            incr index
        }
    }
    eval $estimate
    return [list $target $added]
}

# On routed wires a branch's delay cells change master only among cells of one width, so that no cell moves and
# only their own nets are routed again. Returns the cells whose master changed.
proc balance_routed {branches branch_tolerance} {
    global routed_delay_cells
    set block [ord::get_db_block]
    set sinks [dict create]
    set means [dict create]
    set free {}
    foreach name $branches {
        dict set sinks $name [clock_cell_sinks $name]
        dict set means $name [mean_arrival [dict get $sinks $name]]
        if {[llength [balance_cells $name]] == 0} {
            lappend free [dict get $means $name]
        }
    }
    set target [tcl::mathfunc::max {*}[expr {[llength $free] > 0 ? $free : [dict values $means]}]]
    puts [format "routed branch balance: target %.3f ns" $target]
    set changed {}
    foreach name $branches {
        set left [expr {$target - [dict get $means $name]}]
        puts [format "branch %s: mean %.3f ns, %.3f ns before the target" $name [dict get $means $name] $left]
        foreach cell [lreverse [balance_cells $name]] {
            if {abs($left) <= $branch_tolerance} break
            set inst [$block findInst $cell]
            set original [[$inst getMaster] getName]
            if {$original ni $routed_delay_cells} continue
            set best [list $original $left]
            foreach master_name $routed_delay_cells {
                $inst swapMaster [[ord::get_db] findMaster $master_name]
                set trial [expr {$target - [mean_arrival [dict get $sinks $name]]}]
                if {abs($trial) < abs([lindex $best 1])} {
                    set best [list $master_name $trial]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            set left [lindex $best 1]
            if {[lindex $best 0] ne $original} {
                lappend changed $cell
                puts [format "branch %s: %s from %s to %s, %.3f ns left" $name $cell $original [lindex $best 0] $left]
            }
        }
    }
    return $changed
}

# mean rising-edge arrival at the setup scene of the unscheduled core_clk registers ("-") and of each group
proc clock_means {} {
    global setup_scene skew_groups
    set group_of [dict create]
    foreach {group patterns planned} $skew_groups {
        foreach pin [group_clock_pins $patterns] {
            dict set group_of [get_full_name $pin] $group
        }
    }
    set sums [dict create]
    set_mode $setup_scene
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "-"}]
        with_output_to_variable text [list report_arrival -scene $setup_scene -digits 6 $pin]
        if {[regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
            dict lappend sums $group [expr {($early + $late) / 2.0}]
        }
    }
    return [dict map {group times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

proc remove_offset_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[output_iterm $inst] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Late offsets on the extracted wires: each group's delay cells change size together, or go where the buffers
# alone land nearer the plan. Without its delay cell a group lands earlier by that cell's own delay.
proc retune_offsets {} {
    global skew_groups offset_delay_cells setup_scene
    set block [ord::get_db_block]
    foreach {group patterns planned} $skew_groups {
        if {$planned <= 0.0} continue
        set delays {}
        foreach inst [$block getInsts] {
            if {[string match ${group}_delay_* [$inst getName]]} {
                lappend delays $inst
            }
        }
        if {[llength $delays] == 0} continue
        set best ""
        foreach master_name $offset_delay_cells {
            foreach inst $delays {
                $inst swapMaster [[ord::get_db] findMaster $master_name]
            }
            set means [clock_means]
            set achieved [expr {[dict get $means $group] - [dict get $means -]}]
            if {$best eq "" || abs($achieved - $planned) < abs([lindex $best 1] - $planned)} {
                set best [list $master_name $achieved]
            }
        }
        foreach inst $delays {
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        }
        set means [clock_means]
        set achieved [expr {[dict get $means $group] - [dict get $means -]}]
        set cell_delays [lmap inst $delays { cell_delay [$inst getName] }]
        set without [expr {$achieved - [tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays]}]
        if {abs($without - $planned) < abs($achieved - $planned)} {
            foreach inst $delays {
                remove_offset_cell [$inst getName]
            }
            puts [format "routed offset %s: delay cells removed, about %.3f ns, planned %.3f ns" $group $without $planned]
        } else {
            puts [format "routed offset %s: %s, %.3f ns, planned %.3f ns" $group [lindex $best 0] $achieved $planned]
        }
    }
}
