source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/13_route.odb
set ::clock_tree_built 1
read_timing func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set block [ord::get_db_block]
set reports $build/reports


# worst slack at each corner and the electrical violators, counted from the tool's own report
proc report_figures {stage report} {
    set electrical $::env(TOP_BUILD)/reports/13_eco_electrical_$stage.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set check ""
    foreach line [split [exec cat $electrical] \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set check $kind
        } elseif {[string match *VIOLATED* $line]} {
            dict incr counts $check
        }
    }
    set file [open $report a]
    foreach corner {ss ff} {
        puts $file [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts $file [format "%s: setup TNS %.1f ps, hold TNS %.1f ps, %d slew, %d capacitance and %d fanout violators" $stage \
        [sta::total_negative_slack -max] [sta::total_negative_slack -min] \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    close $file
    puts [exec cat $report]
}

# The routed wires are extracted in a session of their own, because extract_parasitics rewrites every
# net's wire without the router's patches, and the router then finds violations all along the kept wires.
read_spef -corner ss $build/13_route.spef
read_spef -corner ff $build/13_route.spef
set figures $reports/13_eco_figures.txt
file delete $figures
report_figures before $figures

# pins and placement as routed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc cell_place {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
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

# slew, setup and hold on extracted wires, with only new and resized cells free to move
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5

# hold from the scan inputs, which only the shift constraints time, then back to func
unset_case_analysis [get_ports scan_in*]
set ::env(SIGNOFF_MODE) shift
read_sdc_strictly $::env(TOP_SDC)
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 1
set ::env(SIGNOFF_MODE) func
read_sdc_strictly $::env(TOP_SDC)

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
# A locked pass can leave a new buffer against an end cap, so a free pass follows. Any routed cell that it
# moves puts its nets on the list below.
detailed_placement
check_placement -verbose
global_connect
check_supplies

# wires go only on nets whose pins changed or whose cells moved or were resized
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set inst [$iterm getInst]
        set changed [expr {![dict exists $routed_cells [$inst getName]] || [dict get $routed_cells [$inst getName]] ne [cell_place $inst]}]
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $net
    }
}
puts "[llength $rerouted] nets to route again"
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
        set via_layer [$guide getViaLayer]
        lappend guides [list [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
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
if {[llength $rerouted]} {
    route_changed_nets $reports/13_eco_drc.rpt $held_guides
    set violations [drt::detailed_route_num_drvs]
} else {
    set violations 0
    file delete $reports/13_eco_drc.rpt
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
read_spef -corner ss $build/13_eco.spef
read_spef -corner ff $build/13_eco.spef
report_figures after $figures
