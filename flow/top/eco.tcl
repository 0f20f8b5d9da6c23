source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/13_route.odb
set ::clock_tree_built 1
read_timing func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set block [ord::get_db_block]

# extracted parasitics, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $build/13_route.spef
read_spef -corner ss $build/13_route.spef
read_spef -corner ff $build/13_route.spef
report_worst_slack -max
report_worst_slack -min

# what the routed database holds, to find the nets that the repair touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# slew, setup and hold on extracted wires; routed cells stay put and only new and resized ones move
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
# the locked pass left two hold buffers on end caps, so a free pass settles what is left
detailed_placement

# wires of every net whose pins changed or whose cells moved or were resized are routed again
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "$touched routed nets changed"
global_route -end_incremental -congestion_report_file $build/reports/13_eco_congestion.rpt

# The router takes up every net that has a guide, and laid new wires over the kept ones (761,729
# violations in a trial), so every signal wire goes and the guides stay.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

check_placement -verbose
global_connect
check_supplies
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
detailed_route -output_drc $build/reports/13_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
write_db $build/13_eco.odb
if {$violations > 0} {
    utl::error FLW 16 "$violations routing violations are left, see $build/reports/13_eco_drc.rpt"
}
