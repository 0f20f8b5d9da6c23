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

# New and resized cells are legalized with a free site on either side, and every routed cell stays
# where it is. A new cell that abuts a routed one changes that cell's pin access, under wires that the
# router does not route again. A free legalization pass moved 5,163 routed cells on the top.
proc eco_legalize {} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_routed_cells $name] || [lindex [dict get $::eco_routed_cells $name] 0] ne [lindex [eco_cell_place $inst] 0]} {
            $inst setPlacementStatus PLACED
            lappend placed [get_cells $name]
        }
    }
    puts "[llength $placed] new or resized cells to legalize"
    if {[llength $placed]} {
        set_placement_padding -instances $placed -left 1 -right 1
        detailed_placement
        set_placement_padding -instances $placed -left 0 -right 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Wires go on nets whose pins changed or whose cells moved or were resized. Kept wires on M1 and M2 that
# lie within a site of a new or moved cell cover its pins, so those nets lose their wires too and are
# routed again along their routed guides.
proc eco_select_nets {report} {
    set block [ord::get_db_block]
    set rerouted [dict create]
    set boxes {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[eco_unchanged $inst]} {
            continue
        }
        lappend cells [$inst getName]
        lappend boxes [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::eco_routed_pins $name] || [dict get $::eco_routed_pins $name] ne [eco_net_pins $net])} {
            dict set rerouted $name $net
        }
    }
    set changed [dict size $rerouted]

    # changed cells in buckets of 5 um
    set bucket 5000
    set halo [[[lindex [$block getRows] 0] getSite] getWidth]
    set buckets [dict create]
    foreach box $boxes {
        set rect [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
        for {set x [expr {[lindex $rect 0] / $bucket}]} {$x <= [lindex $rect 2] / $bucket} {incr x} {
            for {set y [expr {[lindex $rect 1] / $bucket}]} {$y <= [lindex $rect 3] / $bucket} {incr y} {
                dict lappend buckets $x,$y $rect
            }
        }
    }

    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set covering {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} {
            continue
        }
        $paths begin [$net getWire]
        set crossing 0
        while {!$crossing && [$paths getNextPath $path]} {
            while {!$crossing && [$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set level [[$via getBottomLayer] getRoutingLevel]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                if {$level > 2} {
                    continue
                }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                for {set x [expr {$x0 / $bucket}]} {!$crossing && $x <= $x1 / $bucket} {incr x} {
                    for {set y [expr {$y0 / $bucket}]} {!$crossing && $y <= $y1 / $bucket} {incr y} {
                        if {![dict exists $buckets $x,$y]} {
                            continue
                        }
                        foreach rect [dict get $buckets $x,$y] {
                            if {$x0 < [lindex $rect 2] && [lindex $rect 0] < $x1 && $y0 < [lindex $rect 3] && [lindex $rect 1] < $y1} {
                                set crossing 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$crossing} {
            dict set rerouted [$net getName] $net
            lappend covering [$net getName]
        }
    }

    set file [open $report w]
    puts $file "[llength $cells] new, moved or resized cells"
    foreach name [lsort $cells] {
        puts $file "cell $name"
    }
    puts $file "$changed nets changed, [llength $covering] nets over new or moved cells"
    dict for {name net} $rerouted {
        puts $file "net $name [expr {$name in $covering ? {covering} : {changed}}]"
    }
    close $file
    puts "$changed changed nets and [llength $covering] nets over new or moved cells to route again"

    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $rerouted
}

# The routed database keeps every net's guides, and detailed_route lays a new route along every guide
# beside the wires that a net already has. Guides therefore stay only on the nets without wires.
proc eco_hold_guides {} {
    set ::eco_held_guides [dict create]
    set ::eco_held_wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        dict set ::eco_held_guides [$net getName] $guides
        dict set ::eco_held_wires [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
        $net clearGuides
    }
}

# A pin without an access point (DRT-1231) stops the router, also on a net that kept its wires. Such a
# net loses its wires, gets its routed guides back, and the route runs again. The router writes its
# report after every iteration, so that a stalled route can be read while it runs.
proc eco_route {drc} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -drc_report_iter_step 1 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return [drt::detailed_route_num_drvs]
        }
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins]} {
            error $message
        }
        set opened 0
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 names $pin, which is on no net"
            }
            set net [$iterm getNet]
            if {[$net getWire] eq "NULL" || ![dict exists $::eco_held_guides [$net getName]]} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            foreach guide [dict get $::eco_held_guides [$net getName]] {
                lassign $guide layer via_layer x0 y0 x1 y1 congested
                odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
            }
            incr opened
        }
        if {$opened == 0} {
            error "DRT-1231 names only nets that are already routed again: $pins"
        }
        puts "attempt $attempt: $opened nets with a pin without access point routed again"
    }
    error "detailed_route still stops with DRT-1231 after four attempts"
}

# wires that the router changed on nets that kept theirs
proc eco_count_moved {} {
    set block [ord::get_db_block]
    set moved 0
    dict for {name shape} $::eco_held_wires {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape} {
            incr moved
        }
    }
    puts "[dict size $::eco_held_wires] nets kept their wires, and the router changed $moved of them"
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
