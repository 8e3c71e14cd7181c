# The flow sources this at global level, so the work runs in a scope of its own.
apply {{} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    # Cells are created in the top module, which holds every cell only in a flat netlist.
    if {[$db hasHierarchy]} {
        error "scan swap: the design was linked with hierarchy, and only a flat netlist is handled"
    }

    # scan twin of every flip-flop in the library
    set scan_twins {
        dfrtp sdfrtp dfrtn sdfrtn dfrbp sdfrbp dfstp sdfstp dfsbp sdfsbp
        dfxtp sdfxtp dfxbp sdfxbp dfbbp sdfbbp dfbbn sdfbbn
        edfxtp sedfxtp edfxbp sedfxbp
    }

    set scan_en_port [$block findBTerm scan_en]
    if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
        error "scan swap: no connected port scan_en"
    }
    set scan_en_net [$scan_en_port getNet]

    set swap_count 0
    set twin_count [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*__)([a-z]+)_([0-9]+)$} $master_name -> prefix family drive]} {
            continue
        }
        if {![dict exists $scan_twins $family]} {
            continue
        }
        set twin_name $prefix[dict get $scan_twins $family]_$drive
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan swap: $master_name has no scan twin $twin_name in the loaded libraries"
        }

        # the twin takes the old cell's place, name and nets
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
        $scan_inst setOrient [$inst getOrient]
        set location [$inst getLocation]
        $scan_inst setLocation [lindex $location 0] [lindex $location 1]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set scan_iterm [$scan_inst findITerm $pin]
            if {$scan_iterm eq "NULL"} {
                error "scan swap: $twin_name lacks pin $pin of $master_name"
            }
            $scan_iterm connect $net
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $name

        # Shift data enters through the flop's own output until the chains are stitched after placement,
        # so that the scan input pulls no cell away from its functional neighbours.
        [$scan_inst findITerm SCE] connect $scan_en_net
        set q_iterm [$scan_inst findITerm Q]
        set q_net [$q_iterm getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block "${name}__q"]
            $q_iterm connect $q_net
        }
        [$scan_inst findITerm SCD] connect $q_net

        incr swap_count
        dict incr twin_count $twin_name
    }

    puts "scan swap: $swap_count flip-flops replaced by their scan twins"
    dict for {twin_name count} $twin_count {
        puts [format "  %-32s %6d" $twin_name $count]
    }
}}
