source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/11_repair.odb
set ::clock_tree_built 1
read_timing func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# the clock keeps to M4 and up, as its wires were estimated on M5
# With M4 as the clock's lowest layer the router laid 100 um of a trunk net on M3 (run top-23), and
# with M5 it keeps the trunks on M4 and up. Nets that drive register clock pins take the signal layers.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M5-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/12_congestion.rpt -verbose

# slew, setup and hold repair on routed estimates, then the whole design is routed again
# Long port and lane nets left 475 ps of slew at the routed top (run top-7), so no wire runs longer
# than 100 um without a repeater. Hold is repaired here too, in func and then in shift, because the
# routed clock moved the broadcast and store registers by up to 60 ps from the tree's estimate.
estimate_parasitics -global_routing
global_route -start_incremental
set test_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold_func_shift 10 10 2

# The clock network stays where it was timed while the new buffers are legalized, and only the nets
# that the repair touched are routed again. A full reroute moved other nets' wires and took back up to
# 34 ps of the hold just repaired (run top-8).
proc legalize_and_reroute {report} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report
}
legalize_and_reroute $build/reports/12_congestion_repair.rpt

# hold again on the rerouted nets, in func and in shift
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold_func_shift 10 5 1
legalize_and_reroute $build/reports/12_congestion_hold.rpt

# setup again after the hold rounds
# The hold repair judges its buffer before the net behind it has a route again. In run top-15 it put an
# HB4xp67 on rst_n ahead of the reset repeater, and the reset paths lost 192 ps at SS (setup -163.8 ps).
# This round resizes or removes such buffers (that one became a BUFx4_ASAP7_75t_L, and setup came to
# +5.0 ps in run top-16), and the ECO pads the hold it leaves short at the endpoints.
# The round runs without its buffer-removal move (-skip_buffer_removal). Without the option, on the
# first top with the tiles aimed 45 ps early, it stopped at its first move with GRT-0228 (a horizontal
# edge usage of 65535, which reads as a count fallen below zero). With it the same database passed,
# and the round still reported 7 buffers removed by its other moves (run top-17), so the option is not
# shown to be the cure; the cause was not traced in the tool.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
legalize_and_reroute $build/reports/12_congestion_setup.rpt

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
set reports $build/reports
utl::redirectFileBegin $reports/12_groute_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/12_groute_timing.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/12_groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_groute_electrical.txt
report_clock_arrivals $reports/12_groute_clock.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $build/12_groute.odb
