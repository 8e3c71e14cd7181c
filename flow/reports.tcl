set reports [file join $build $stage]

# worst paths by clock
set timing_report [file join $reports timing.rpt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 >> $timing_report

# slack by clock
set summary [open [file join $reports timing_summary.rpt] w]
puts $summary [format "%-10s %10s %10s %10s %10s" clock worst_ns wns_ns tns_ns failing]
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text {
        report_checks -path_delay max -path_group $name -group_path_count 1000000 -format end -digits 4
    }
    set worst ""
    set tns 0.0
    set failing 0
    foreach line [split $text "\n"] {
        if {![regexp {\s(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "no timed path in clock group $name"
    }
    puts $summary [format "%-10s %10.3f %10.3f %10.3f %10d" $name $worst [expr {min(0.0, $worst)}] $tns $failing]
}
close $summary
report_wns -digits 3
report_tns -digits 3

# constraint gaps, placement and supplies, for the flow's own check
check_setup -verbose > [file join $reports check_setup.rpt]
set checks [open [file join $reports flow_checks.rpt] w]
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts $checks "unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
puts $checks "unconnected_supply_pins $floating"
foreach net [list VPWR VGND] {
    if {[catch {check_power_grid -net $net} message]} {
        puts $checks "power_grid $net fault: $message"
    } else {
        puts $checks "power_grid $net ok"
    }
}

# static drop, fed at the met5 strap ends only (the met4 ends on the north and south edges are left out)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power_w
    }
}
set_pdnsim_net_voltage -net VPWR -voltage $ir_supply_volts
foreach net [list VPWR VGND] {
    analyze_power_grid -net $net -vsrc [file join $build grid $net.vsrc] -voltage_file [file join $reports $net.voltage.csv]
}

set unplaced 0
set macros_placed 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { incr macros_placed }
}
puts $checks "unplaced_instances $unplaced"
puts $checks "fixed_macros $macros_placed"
close $checks
