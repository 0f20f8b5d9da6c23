source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/13_route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $build/reports

# slow, typical and fast corners, since sign-off judges clock pin slew at the typical one
define_corners ss tt ff
foreach corner {ss tt ff} libs [list $::env(TOP_SS_LIBS) $::env(TOP_TT_LIBS) $::env(TOP_FF_LIBS)] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
set ::env(SIGNOFF_MODE) func
read_sdc_strictly $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# OpenSTA passes no clock edge through an ICG whose enable is held at 1, so the shift constraints leave
# the registers behind every clock gate untimed. Scan enable and test mode are therefore left free in
# shift: hold from the scan inputs is then timed, together with every functional path.
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_in*]
        read_sdc_strictly $::env(TOP_SDC)
        unset_case_analysis [get_ports {scan_en test_mode}]
    } else {
        read_sdc_strictly $::env(TOP_SDC)
    }
}

# worst slack from the scan inputs, which only the shift constraints time
proc scan_input_hold {corner} {
    set paths [find_timing_paths -from [get_ports scan_in*] -path_delay min -scene $corner -group_path_count 1]
    if {![llength $paths]} {
        error "no hold path from the scan inputs at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# timing and slew figures of the stage, one line each
proc report_figures {stage report} {
    set file [open $report a]
    foreach corner {ss tt ff} {
        puts $file [format "%s func %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts $file [format "%s func: setup TNS %.1f ps, hold TNS %.1f ps" $stage \
        [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

    set data_slews {}
    utl::redirectStringBegin
    report_check_types -max_slew -scenes ss -violators
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            lappend data_slews $slew
        }
    }
    set worst [expr {[llength $data_slews] ? [tcl::mathfunc::max {*}$data_slews] : 0}]
    puts $file [format "%s ss: %d pins over their slew limit, worst %.1f ps" $stage [llength $data_slews] $worst]

    set clock_slews {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        utl::redirectStringBegin
        report_slews -scenes tt $pin
        set text [utl::redirectStringEnd]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "no typical slew at [get_full_name $pin]"
        }
        lappend clock_slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
    }
    set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
    set over [llength [lmap item $clock_slews {if {[lindex $item 0] > 60} {set item} else continue}]]
    puts $file [format "%s tt: clock pin slew worst %.1f ps at %s, %d pins over 60 ps" $stage {*}[lindex $clock_slews 0] $over]

    read_mode shift
    foreach corner {ss tt ff} {
        puts $file [format "%s shift %s: hold %.1f ps, from the scan inputs %.1f ps" $stage $corner \
            [sta::worst_slack -min -scene $corner] [scan_input_hold $corner]]
    }
    read_mode func
    close $file
    puts [exec cat $report]
}

# The routed wires are extracted in a session of their own, because extract_parasitics rewrites every
# net's wire without the router's patches, and the router then finds violations all along the kept wires.
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/13_route.spef
}
set figures $reports/13_eco_figures.txt
file delete $figures
report_figures before $figures

# pins and placement as routed
# A threshold voltage swap keeps the cell's outline and pins, so it counts as no change.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc cell_place {inst} {
    list [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation] [$inst getOrient]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    dict set routed_pins [$net getName] [net_pins $net]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_place $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# slew and hold on extracted wires
# Setup is repaired by threshold voltage swaps alone, whose cells keep footprint and pins, so their
# wires stay.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence vt_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
read_mode shift
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 1
read_mode func

# New and resized cells are placed with a site free on either side, and every other routed cell stays
# where it is. A free legalization pass moved 5,163 routed cells on run top-8 and put 5,059 nets on the list.
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [lindex [dict get $routed_cells $name] 0] ne [lindex [cell_place $inst] 0]} {
        $inst setPlacementStatus PLACED
        lappend placed [get_cells $name]
    }
}
set_placement_padding -instances $placed -left 1 -right 1
detailed_placement
set_placement_padding -instances $placed -left 0 -right 0
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_supplies

# wires go on nets whose pins changed or whose cells moved or were resized
set rerouted [dict create]
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_place $inst]} {
        continue
    }
    lappend changed_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net])} {
        dict set rerouted $name $net
    }
}
set changed [dict size $rerouted]

# Kept wires on M1 to M2 over a new or moved cell block its pin access, and the router leaves nets
# without guides where they are. Such nets are routed again as well, with their routed guides.
set bucket 5000
set halo [[[lindex [$block getRows] 0] getSite] getWidth]
set buckets [dict create]
foreach box $changed_boxes {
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
    }
}
puts "$changed changed nets and [expr {[dict size $rerouted] - $changed}] nets over new or moved cells to route again"
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/13_eco_congestion.rpt

# The routed database keeps every net's guides, and detailed_route lays a new route along every guide
# beside the wires that a net already has. Guides therefore stay only on the nets without wires.
set held_guides [dict create]
set held_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set held_guides [$net getName] $guides
    dict set held_wires [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
    $net clearGuides
}

# A pin without an access point (DRT-1231) stops the router, also on a net that kept its wires. Such a
# net loses its wires, gets its routed guides back, and the route runs again.
proc route_changed_nets {drc held_guides} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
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
            if {[$net getWire] eq "NULL" || ![dict exists $held_guides [$net getName]]} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            foreach guide [dict get $held_guides [$net getName]] {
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

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
if {[dict size $rerouted]} {
    route_changed_nets $reports/13_eco_drc.rpt $held_guides
    set violations [drt::detailed_route_num_drvs]
} else {
    set violations 0
    close [open $reports/13_eco_drc.rpt w]
}
puts "routing violations $violations"

# wires that the router changed on nets that kept theirs
set moved 0
dict for {name shape} $held_wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape} {
        incr moved
    }
}
puts "[dict size $held_wires] nets kept their wires, and the router changed $moved of them"

# antennas after the reroute, repaired and routed again until clean
for {set round 1} {[check_antennas -report_file $reports/13_eco_antenna.rpt] > 0} {incr round} {
    if {$round > 3} {
        utl::error FLW 17 "antenna violations remain after three repairs, see $reports/13_eco_antenna.rpt"
    }
    repair_antennas -iterations 5
    detailed_route -output_drc $reports/13_eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
}

write_db $build/13_eco.odb
if {$violations > 0} {
    utl::error FLW 16 "$violations routing violations are left, see $reports/13_eco_drc.rpt"
}

# timing on the new wires, extracted once the database is written
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $build/13_eco.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/13_eco.spef
}
report_figures after $figures
