namespace eval scan_stitch {
    variable tree_of_net
    array set tree_of_net {}

    # scan cells and the buffers a clock may pass before the tree is built
    proc is_scan_flop {master_name} {
        return [regexp {__s(e)?df[a-z]+_[0-9]+$} $master_name]
    }
    proc is_plain_flop {master_name} {
        return [regexp {__(e)?df[a-z]+_[0-9]+$} $master_name]
    }
    proc is_buffer {master_name} {
        return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master_name]
    }
    proc is_inverter {master_name} {
        return [regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} $master_name]
    }
    proc is_tie {master_name} {
        return [regexp {__conb_[0-9]+$} $master_name]
    }

    proc plain_name {name} {
        return [string map {\\ "" / .} $name]
    }

    # The tree is named by the first cell that is no buffer or inverter on the way back from the
    # clock pin (a clock mux, a clock gate or a port), with the inversions counted on the way.
    proc clock_tree {net} {
        variable tree_of_net
        set net_name [$net getName]
        if {[info exists tree_of_net($net_name)]} {
            return $tree_of_net($net_name)
        }
        set inversions 0
        set root ""
        set current $net
        for {set depth 0} {$depth < 64} {incr depth} {
            set bterms [$current getBTerms]
            if {[llength $bterms] > 0} {
                set root "port [[lindex $bterms 0] getName]"
                break
            }
            set driver [$current getFirstOutput]
            if {$driver eq "NULL"} {
                set root "undriven [$current getName]"
                break
            }
            set driver_inst [$driver getInst]
            set driver_master [[$driver_inst getMaster] getName]
            if {[is_buffer $driver_master] || [is_inverter $driver_master]} {
                if {[is_inverter $driver_master]} {
                    incr inversions
                }
                set current [[$driver_inst findITerm A] getNet]
                continue
            }
            set root "[plain_name [$driver_inst getName]]/[[$driver getMTerm] getName]"
            break
        }
        if {$root eq ""} {
            error "scan stitch: clock of net $net_name could not be traced to a root"
        }
        set tree [list $root [expr {$inversions % 2}]]
        set tree_of_net($net_name) $tree
        return $tree
    }

    # Order items {key x y} in a serpentine: strips across the longer side of their box, walked in
    # alternate directions, with the strip count chosen to balance strip changes against steps.
    proc serpentine {items reverse} {
        set count [llength $items]
        if {$count < 2} {
            return [lmap item $items {lindex $item 0}]
        }
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set x_min [tcl::mathfunc::min {*}$xs]
        set y_min [tcl::mathfunc::min {*}$ys]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]
        set along_x [expr {$width >= $height}]
        if {$along_x} {
            set span $width
            set depth $height
        } else {
            set span $height
            set depth $width
        }
        set strips [expr {max(1, min($count, round(sqrt(double($count) * $span / (3.0 * $depth)))))}]
        set keyed {}
        foreach item $items {
            lassign $item key x y
            if {$along_x} {
                set major [expr {$x - $x_min}]
                set minor [expr {$y - $y_min}]
            } else {
                set major [expr {$y - $y_min}]
                set minor [expr {$x - $x_min}]
            }
            set strip [expr {min($strips - 1, int(double($major) * $strips / $span))}]
            if {$strip % 2} {
                set minor [expr {$depth - $minor}]
            }
            lappend keyed [list $key $strip $minor $major]
        }
        set keyed [lsort -integer -index 3 $keyed]
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set order [lmap item $keyed {lindex $item 0}]
        if {$reverse} {
            set order [lreverse $order]
        }
        return $order
    }

    # Remove a tie or buffer whose output net has lost its last load, and so on back.
    proc remove_dead_driver {net} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_tie $master_name] && ![is_buffer $master_name] && ![is_inverter $master_name]} {
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal] && $other ne $net} {
                return
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
}

# The flow sources this at global level, so the work runs in a scope of its own.
apply {{} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set chain_count 8
    set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
    set report_dir [file join [file dirname [file dirname [file normalize [info script]]]] build/scan]
    if {[info exists ::env(SCAN_REPORT_DIR)] && $::env(SCAN_REPORT_DIR) ne ""} {
        set report_dir $::env(SCAN_REPORT_DIR)
    }

    # scheduled skew groups, each stitched as one segment
    # A flop belongs to a group when an instance on its path matches the unit and its own name starts
    # with the prefix, also inside generate blocks of the unit.
    set skew_groups {
        tbuf_rd     {u_tbuf_* rd_data_q}
        ref_rd      {u_ref* rd_data_q}
        corr_mag    {u_cp_sync mag_}
        nco_lut     {u_nco_mixer lut_}
        farrow_coef {u_farrow coef_ u_farrow mu_}
    }

    # Synchronizer first stages are found by name, and reset synchronizers by the constant on their D pin.
    # Each is stitched straight into its own second stage, so its output reaches no new load.
    set sync_first_patterns {*.sync_q1*}

    if {$lockup_master eq "NULL"} {
        error "scan stitch: lockup latch sky130_fd_sc_hd__dlxtn_1 is not in the loaded libraries"
    }

    # scan flops and their clock trees
    set flops {}
    set unscanned {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[scan_stitch::is_scan_flop $master_name]} {
            lappend flops $inst
        } elseif {[scan_stitch::is_plain_flop $master_name]} {
            lappend unscanned [$inst getName]
        }
    }
    if {[llength $unscanned] > 0} {
        error "scan stitch: [llength $unscanned] flip-flops were not swapped for scan cells, first [lindex $unscanned 0]"
    }
    if {[llength $flops] < $chain_count} {
        error "scan stitch: [llength $flops] scan flops for $chain_count chains"
    }

    set negative_edge {}
    foreach inst $flops {
        set name [$inst getName]
        set clock_iterm [$inst findITerm CLK]
        set inverted 0
        if {$clock_iterm eq "NULL"} {
            set clock_iterm [$inst findITerm CLK_N]
            set inverted 1
        }
        set clock_net [$clock_iterm getNet]
        if {$clock_net eq "NULL"} {
            error "scan stitch: $name has no clock"
        }
        lassign [scan_stitch::clock_tree $clock_net] root inversions
        if {($inversions + $inverted) % 2} {
            lappend negative_edge $name
        }
        set tree($name) $root
        set instance($name) $inst
        set clock_of($name) $clock_net
    }
    # Falling-edge flops would need their own place at the head of a chain, which is not handled.
    if {[llength $negative_edge] > 0} {
        error "scan stitch: [llength $negative_edge] flops shift on the falling edge, first [lindex $negative_edge 0]"
    }

    # skew group members
    set group_members [dict create]
    foreach name [lsort [array names instance]] {
        set path [split [scan_stitch::plain_name $name] .]
        set leaf [lindex $path end]
        set units [lrange $path 0 end-1]
        dict for {group patterns} $skew_groups {
            foreach {unit prefix} $patterns {
                if {[string match $prefix* $leaf] && [lsearch -glob $units $unit] >= 0} {
                    if {[info exists group_of($name)] && $group_of($name) ne $group} {
                        error "scan stitch: $name is in skew groups $group_of($name) and $group"
                    }
                    set group_of($name) $group
                    dict lappend group_members $group $name
                    break
                }
            }
        }
    }
    set missing_groups {}
    dict for {group patterns} $skew_groups {
        if {![dict exists $group_members $group]} {
            lappend missing_groups $group
        }
    }
    if {[llength $missing_groups] > 0} {
        set message "scan stitch: no flop matches skew groups [join $missing_groups {, }]"
        if {[info exists ::env(SCAN_MISSING_GROUPS)] && $::env(SCAN_MISSING_GROUPS) eq "warn"} {
            puts "warning: $message"
        } else {
            error $message
        }
    }

    # synchronizer pairs
    set sync_pairs {}
    foreach name [lsort [array names instance]] {
        set inst $instance($name)
        set plain [scan_stitch::plain_name $name]
        set named 0
        foreach pattern $sync_first_patterns {
            if {[string match $pattern $plain]} {
                set named 1
            }
        }
        set tied 0
        set d_net [[$inst findITerm D] getNet]
        set reset_iterm [$inst findITerm RESET_B]
        if {$d_net ne "NULL" && $reset_iterm ne "NULL" && [$reset_iterm getNet] ne "NULL"} {
            set d_driver [$d_net getFirstOutput]
            if {$d_driver ne "NULL" && [scan_stitch::is_tie [[[$d_driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$named && !$tied} {
            continue
        }
        set seconds {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "D" || ![info exists instance([$load getName])]} {
                continue
            }
            if {!$named} {
                set load_reset [$load findITerm RESET_B]
                if {$load_reset eq "NULL" || [$load_reset getNet] ne [$reset_iterm getNet]} {
                    continue
                }
            }
            lappend seconds [$load getName]
        }
        # a tied flop without a second stage on its own reset is a constant register, not a synchronizer
        if {!$named && [llength $seconds] != 1} {
            continue
        }
        if {[llength $seconds] != 1} {
            error "scan stitch: synchronizer stage $name feeds [llength $seconds] flops, not one second stage"
        }
        set second [lindex $seconds 0]
        foreach member [list $name $second] {
            if {[info exists group_of($member)] || [info exists pair_of($member)]} {
                error "scan stitch: synchronizer flop $member is already in a group or pair"
            }
            set pair_of($member) $name
        }
        if {$tree($name) ne $tree($second)} {
            error "scan stitch: synchronizer $name and $second are on different clock trees"
        }
        lappend sync_pairs [list $name $second]
    }

    # Blocks are stitched whole: a skew group, a synchronizer pair, or one flop.
    set blocks {}
    dict for {group members} $group_members {
        set items {}
        set trees {}
        foreach name $members {
            lassign [$instance($name) getLocation] x y
            lappend items [list $name $x $y]
            if {$tree($name) ni $trees} {
                lappend trees $tree($name)
            }
        }
        if {[llength $trees] != 1} {
            error "scan stitch: skew group $group spans clock trees [join $trees {, }]"
        }
        lappend blocks [list [scan_stitch::serpentine $items 0] [lindex $trees 0]]
    }
    foreach pair $sync_pairs {
        lappend blocks [list $pair $tree([lindex $pair 0])]
    }
    foreach name [lsort [array names instance]] {
        if {![info exists group_of($name)] && ![info exists pair_of($name)]} {
            lappend blocks [list [list $name] $tree($name)]
        }
    }

    # Each clock tree is walked as one serpentine, trees from west to east in alternate directions,
    # so that a chain crosses between trees as seldom as the cuts allow.
    set tree_blocks [dict create]
    set index 0
    foreach block_entry $blocks {
        lassign $block_entry members block_tree
        set x_sum 0.0
        set y_sum 0.0
        foreach name $members {
            lassign [$instance($name) getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set size [llength $members]
        dict lappend tree_blocks $block_tree [list $index [expr {round($x_sum / $size)}] [expr {round($y_sum / $size)}]]
        set block_members($index) $members
        incr index
    }
    set tree_order {}
    dict for {block_tree items} $tree_blocks {
        set x_sum 0.0
        foreach item $items {
            set x_sum [expr {$x_sum + [lindex $item 1]}]
        }
        lappend tree_order [list $block_tree [expr {$x_sum / [llength $items]}]]
    }
    set tree_order [lsort -real -index 1 $tree_order]

    # The adc_clk tree goes first and the sat_clk tree last, so that every lockup links one of them to a
    # core_clk tree and no scan link joins the two asynchronous front-end domains directly.
    set first {}
    set middle {}
    set last {}
    foreach entry $tree_order {
        switch -glob -- [lindex $entry 0] {
            u_adc_clk_mux* { lappend first $entry }
            u_sat_clk_mux* { lappend last $entry }
            default { lappend middle $entry }
        }
    }
    set tree_order [concat $first $middle $last]
    set sequence {}
    set reverse 0
    foreach entry $tree_order {
        lappend sequence {*}[scan_stitch::serpentine [dict get $tree_blocks [lindex $entry 0]] $reverse]
        set reverse [expr {!$reverse}]
    }

    # cut into balanced chains
    # A block that would cross a cut waits, and the next blocks that fit fill the chain first.
    set flop_count [llength $flops]
    set base_length [expr {$flop_count / $chain_count}]
    set long_chains [expr {$flop_count % $chain_count}]
    set block_count [llength $sequence]
    set next 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set target [expr {$base_length + ($chain < $long_chains)}]
        set chain_flops($chain) {}
        set fill 0
        while {$fill < $target} {
            while {$next < $block_count && [info exists taken($next)]} {
                incr next
            }
            if {$next >= $block_count} {
                error "scan stitch: ran out of flops while filling chain $chain"
            }
            set pick $next
            while {$pick < $block_count &&
                   ([info exists taken($pick)] ||
                    $fill + [llength $block_members([lindex $sequence $pick])] > $target)} {
                incr pick
            }
            if {$pick >= $block_count} {
                error "scan stitch: chain $chain cannot be filled to $target flops with whole blocks"
            }
            set taken($pick) 1
            set members $block_members([lindex $sequence $pick])
            lappend chain_flops($chain) {*}$members
            incr fill [llength $members]
        }
    }

    # stitch
    set lockup_count 0
    set report_lines {}
    set summary_lines {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "scan stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
        }
        set previous_net [$in_port getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $previous_net
        }
        set previous ""
        set chain_lockups 0
        set position 0
        set wire_length 0
        lappend report_lines "chain $chain"
        foreach name $chain_flops($chain) {
            set inst $instance($name)
            if {$previous ne "" && $tree($previous) ne $tree($name)} {
                # Retime shift data to the falling edge of the launching tree, so that the capturing tree
                # may be late by up to half a scan period.
                set lockup_name "scan_lockup_${chain}_$chain_lockups"
                set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
                lassign [$instance($previous) getLocation] x y
                $lockup setLocation $x $y
                $lockup setPlacementStatus PLACED
                [$lockup findITerm D] connect $previous_net
                [$lockup findITerm GATE_N] connect $clock_of($previous)
                set lockup_net [odb::dbNet_create $block "${lockup_name}_q"]
                [$lockup findITerm Q] connect $lockup_net
                set previous_net $lockup_net
                lappend report_lines [format "  %5s %s  lockup from %s to %s" - $lockup_name $tree($previous) $tree($name)]
                incr chain_lockups
            }
            if {$previous ne ""} {
                lassign [$instance($previous) getLocation] x_from y_from
                lassign [$inst getLocation] x_to y_to
                incr wire_length [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
            }
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous_net
            set previous_net [[$inst findITerm Q] getNet]
            set previous $name
            incr position
            set group -
            if {[info exists group_of($name)]} {
                set group $group_of($name)
            } elseif {[info exists pair_of($name)]} {
                set group sync
            }
            lappend report_lines [format "  %5d %s  %s  %s" $position [scan_stitch::plain_name $name] $tree($name) $group]
        }
        set tie_net [$out_port getNet]
        if {$tie_net ne "NULL"} {
            $out_port disconnect
            scan_stitch::remove_dead_driver $tie_net
        }
        $out_port connect $previous_net
        incr lockup_count $chain_lockups
        lassign [$instance([lindex $chain_flops($chain) 0]) getLocation] head_x head_y
        lassign [$instance($previous) getLocation] tail_x tail_y
        lappend summary_lines [format "chain %d flops %d lockups %d length_um %.0f head %.1f %.1f tail %.1f %.1f" \
            $chain $position $chain_lockups [$block dbuToMicrons $wire_length] [$block dbuToMicrons $head_x] \
            [$block dbuToMicrons $head_y] [$block dbuToMicrons $tail_x] [$block dbuToMicrons $tail_y]]
    }

    # Walk every chain back from its output and count what was stitched.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set walked 0
        while {1} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "scan stitch: chain $chain is broken at net [$net getName]"
            }
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] getName] eq [$lockup_master getName]} {
                set net [[$driver_inst findITerm D] getNet]
                continue
            }
            set net [[$driver_inst findITerm SCD] getNet]
            incr walked
            if {$walked > $flop_count} {
                error "scan stitch: chain $chain does not end at scan_in\[$chain\]"
            }
        }
        if {$walked != [llength $chain_flops($chain)]} {
            error "scan stitch: chain $chain walks $walked flops, [llength $chain_flops($chain)] were stitched"
        }
    }

    file mkdir $report_dir
    set report [open [file join $report_dir chains.rpt] w]
    puts $report "# generated by flow/scan_stitch.tcl"
    puts $report "chains $chain_count flops $flop_count lockups $lockup_count"
    puts $report [join $summary_lines \n]
    puts $report ""
    puts $report [join $report_lines \n]
    close $report

    # the lockup latches are new cells: tie their supply pins to the grid
    global_connect

    puts "scan stitch: $flop_count flops in $chain_count chains, $lockup_count lockup latches"
    puts [join $summary_lines \n]
}}
