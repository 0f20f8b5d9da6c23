# pins and placement as routed
# A threshold voltage swap keeps the cell's outline and pins, so it counts as no change.
proc eco_net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc eco_cell_place {inst} {
    list [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]
}

proc eco_record_routed {} {
    set ::eco_routed_pins [dict create]
    set ::eco_routed_cells [dict create]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        dict set ::eco_routed_pins [$net getName] [eco_net_pins $net]
    }
    foreach inst [$block getInsts] {
        dict set ::eco_routed_cells [$inst getName] [eco_cell_place $inst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc eco_unchanged {inst} {
    set name [$inst getName]
    expr {[dict exists $::eco_routed_cells $name] && [dict get $::eco_routed_cells $name] eq [eco_cell_place $inst]}
}

# New and resized cells are legalized, and every routed cell stays where it is.
proc eco_legalize {} {
    set block [ord::get_db_block]
    set moving 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_routed_cells $name] || [lindex [dict get $::eco_routed_cells $name] 0] ne [lindex [eco_cell_place $inst] 0]} {
            $inst setPlacementStatus PLACED
            incr moving
        }
    }
    puts "$moving new or resized cells to legalize"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# nets whose pins changed or whose cells moved or were resized, listed in the report
proc eco_changed_nets {report} {
    set block [ord::get_db_block]
    set changed [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        if {[eco_unchanged $inst]} {
            continue
        }
        lappend cells [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::eco_routed_pins $name] || [dict get $::eco_routed_pins $name] ne [eco_net_pins $net])} {
            dict set changed $name $net
        }
    }
    set file [open $report w]
    puts $file "[llength $cells] new, moved or resized cells, [dict size $changed] changed nets"
    foreach name [lsort $cells] {
        puts $file "cell $name"
    }
    foreach name [lsort [dict keys $changed]] {
        puts $file "net $name"
    }
    close $file
    puts "[llength $cells] new, moved or resized cells and [dict size $changed] changed nets"
    return [dict size $changed]
}

# Once anything changed, every signal net is routed again along its guides. A route that keeps the
# other nets' wires must drop their guides, and the router then finds spacing violations on those wires
# to the rails and pins but never routes them again, so it stalls (run top-eco-2).
proc eco_route {drc} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc -drc_report_iter_step 1 -verbose 1
    return [drt::detailed_route_num_drvs]
}

# antennas after the reroute, repaired and routed again until clean
proc eco_repair_antennas {antenna drc violations} {
    for {set round 1} {[check_antennas -report_file $antenna] > 0} {incr round} {
        if {$round > 3} {
            utl::error FLW 17 "antenna violations remain after three repairs, see $antenna"
        }
        repair_antennas -iterations 5
        detailed_route -output_drc $drc -verbose 1
        set violations [drt::detailed_route_num_drvs]
    }
    return $violations
}
