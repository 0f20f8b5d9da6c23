source flow/top/checks.tcl
source flow/common/eco.tcl
set build $::env(TOP_BUILD)
read_db $build/13_route.odb
set ::clock_tree_built 1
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
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M5-$::env(TOP_MAX_LAYER)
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

# register clock pins and their slew at TT, where sign-off judges it
proc clock_pin_slews {} {
    set slews {}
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
        lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin] $pin]
    }
    return $slews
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

    set clock_slews [lsort -real -decreasing -index 0 [clock_pin_slews]]
    set over [llength [lmap item $clock_slews {if {[lindex $item 0] > 60} {set item} else continue}]]
    puts $file [format "%s tt: clock pin slew worst %.1f ps at %s, %d pins over 60 ps" $stage {*}[lrange [lindex $clock_slews 0] 0 1] $over]

    read_mode shift
    foreach corner {ss tt ff} {
        puts $file [format "%s shift %s: hold %.1f ps, from the scan inputs %.1f ps" $stage $corner \
            [sta::worst_slack -min -scene $corner] [scan_input_hold $corner]]
    }
    read_mode func
    close $file
    puts [exec cat $report]
}

# The routed database is extracted in a session of its own, because extract_parasitics rewrites every
# net's wire without the router's patches.
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/13_route.spef
}
set figures $reports/13_eco_figures.txt
file delete $figures
report_figures before $figures

eco_record_routed

# drivers of clock pins near the typical corner's limit, one size up
# Rerouting every net moves the clock wires too, and 11 store clock pins went from under 60 ps at TT
# to 63.5 ps (run top-10), so a leaf over 55 ps on the routed wires gets the next size. A leaf whose
# driver is already BUFx12f or larger hands its slow pins to a second driver among them, fed from the
# same parent, since there the wire sets the slew: a BUFx16f leaf of pclk still read 68.7 ps after the
# reroute (run top-eco-3), and the store's leaf sized from BUFx12f to BUFx16f still read 62.4 ps (run top-11).
proc upsize_clock_leaves {limit} {
    set sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
    set gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    set block [ord::get_db_block]
    set slow [dict create]
    foreach item [clock_pin_slews] {
        lassign $item slew name pin
        if {$slew <= $limit} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict lappend slow [get_full_name [get_cells -of_objects $driver]] [sta::sta_to_db_pin $pin]
    }
    set resized 0
    set split 0
    dict for {name iterms} $slow {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set index [lsearch $sizes $master]
        set list $sizes
        if {$index < 0} {
            set index [lsearch $gates $master]
            set list $gates
        }
        if {$index >= 0 && $index < [llength $list] - 1 && $master ni {BUFx12f_ASAP7_75t_R}} {
            set larger [lindex $list [expr {$index + 1}]]
            $inst swapMaster [[ord::get_db] findMaster $larger]
            puts "clock leaf $name: $master to $larger"
            incr resized
        } elseif {$master in {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}} {
            set x 0
            set y 0
            foreach iterm $iterms {
                set box [$iterm getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set count [llength $iterms]
            set parent [[$inst findITerm A] getNet]
            set leaf [odb::dbNet_create $block clkbuf_eco_leaf_[incr split]_net]
            $leaf setSigType CLOCK
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clkbuf_eco_leaf_$split]
            $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $leaf
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $leaf
            }
            puts "clock leaf $name: $count pins to clkbuf_eco_leaf_$split"
        }
    }
    puts "$resized clock leaf drivers over $limit ps at TT upsized, $split split"
}

# scan input paths padded to a wider margin at their endpoints
# After the reroute, a hold margin of 10 ps left the scan inputs 6.1 ps short at FF (run top-eco-2),
# while the chains between flops kept theirs. The shift clock runs at 10 ns, so a buffer at each
# endpoint that is still within 20 ps costs nothing.
proc pad_scan_inputs {margin} {
    set padded 0
    for {set round 0} {$round < 4} {incr round} {
        set endpoints [dict create]
        foreach corner {ss tt ff} {
            foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -scene $corner \
                    -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                dict set endpoints [get_full_name $pin] $pin
            }
        }
        if {![dict size $endpoints]} {
            break
        }
        dict for {name pin} $endpoints {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] -buffer_name hold_scan_$padded
            incr padded
        }
    }
    puts "$padded buffers on scan input paths within $margin ps of hold"
}

# hold delay placed at the endpoint, judged on the routed wires
# repair_timing -hold places its buffer at the driver, where it then drives the long net, and judges it
# on a net without parasitics: on the store inputs the routed buffers gave far more delay than
# estimated, and store_data[32] lost its setup at SS (run top-11). A buffer next to the endpoint drives
# only a short net. Each endpoint under the hold margin at any corner, in func or shift, gets one, the
# fastest of the candidates that meets hold in both, as long as func setup keeps its margin at SS. The
# slacks come from before the buffer, on extracted wires, and only the buffer's own delay from after it.
# Endpoints that only shift times, such as the chains' scan inputs, are padded in shift. repair_timing
# -hold no longer runs here: after the padding it read the long nets ahead of the new buffers without
# their wires, found 111 endpoints short again and added 112 buffers at their drivers (run top-13). An
# endpoint fed by an input port alone, where the port feeds nothing else, gets its buffer at the first
# cell behind the port, on a short net. At the endpoint the long net from the port buffers was rerouted:
# store_data[13] lost about 50 ps more setup at SS than judged and missed by 8.2 ps in flat timing (run
# top-eco-7).
proc worst_path {pin delay corner} {
    lindex [find_timing_paths -to $pin -path_delay $delay -scene $corner] 0
}
proc cell_delay {path name} {
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && [get_full_name [get_cells -of_objects $pin]] eq $name} {
            return [expr {$time - $previous}]
        }
        set previous $time
    }
    error "no cell $name on the path to [get_full_name [get_property $path endpoint]]"
}
proc hold_slacks {margin} {
    set pins [dict create]
    foreach corner {ss tt ff} {
        foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {![$pin is_top_level_port]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    set slacks [dict create]
    dict for {name pin} $pins {
        foreach corner {ss tt ff} {
            set path [worst_path $pin min $corner]
            if {$path ne ""} {
                dict set slacks $name $corner [get_property $path slack]
            }
        }
        dict set slacks $name pin $pin
    }
    return $slacks
}
proc merge_slacks {first second} {
    dict for {name slacks} $second {
        dict for {key value} $slacks {
            if {![dict exists $first $name $key] || ($key ne "pin" && $value < [dict get $first $name $key])} {
                dict set first $name $key $value
            }
        }
    }
    return $first
}
# A net loses its extracted wire once a buffer is inserted on it, and the buffer's input then reads a
# fast slew from its driver, so each candidate is judged with the slew that its load had on the routed
# wire. The assignments stay until every endpoint is padded, because removing them times the whole
# design again.
proc endpoint_slews {pin} {
    set slews {}
    foreach corner {ss tt ff} {
        utl::redirectStringBegin
        report_slews -scenes $corner $pin
        set text [utl::redirectStringEnd]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
            error "no slew at [get_full_name $pin] at $corner"
        }
        dict set slews $corner [list $rise_min $rise_max $fall_min $fall_max]
    }
    return $slews
}
proc assign_input_slews {pin slews} {
    dict for {corner values} $slews {
        lassign $values rise_min rise_max fall_min fall_max
        set_assigned_transition -rise -min -scene $corner $rise_min $pin
        set_assigned_transition -rise -max -scene $corner $rise_max $pin
        set_assigned_transition -fall -min -scene $corner $fall_min $pin
        set_assigned_transition -fall -max -scene $corner $fall_max $pin
    }
}
proc pad_hold_endpoints {hold_margin setup_margin port_setup_margin endpoints prefix} {
    set candidates {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set block [ord::get_db_block]
    set untimed {}
    set padded 0
    set short 0
    set skipped 0
    set narrowed 0
    dict for {name hold} $endpoints {
        set pin [dict get $hold pin]
        set path [worst_path $pin max ss]
        if {$path eq ""} {
            lappend untimed $name
            continue
        }
        set setup [get_property $path slack]
        set margins [list $setup_margin]
        set load $pin
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} {
            set margins [list $port_setup_margin $setup_margin]
            set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs timing]
            if {[llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq [get_full_name $start]
                && [llength [get_fanout -from $start -flat -endpoints_only -trace_arcs timing]] == 1} {
                foreach point [get_property $path points] {
                    set point_pin [get_property $point pin]
                    if {![$point_pin is_top_level_port]} {
                        set load $point_pin
                        break
                    }
                }
            }
        }
        set slews [endpoint_slews $load]
        set box [[sta::sta_to_db_pin $load] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $load -location $location -buffer_name ${prefix}_$padded
        set inst [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
        set buffer [$inst getName]
        # Sign-off's hold comes before the flat budgets' margin: where no candidate keeps the port
        # margin, the endpoint keeps the ordinary one (19 store data endpoints in run top-16).
        set kept {}
        set met 0
        foreach margin $margins {
            foreach master $candidates {
                if {[[$inst getMaster] getName] ne $master} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                }
                assign_input_slews [get_pins $buffer/A] $slews
                if {$setup - [cell_delay [worst_path $pin max ss] $buffer] < $margin} {
                    break
                }
                set kept $master
                set met 1
                foreach corner {ss tt ff} {
                    if {![dict exists $hold $corner]} {
                        continue
                    }
                    set early [dict get $hold $corner]
                    if {$early < $hold_margin && $early + [cell_delay [worst_path $pin min $corner] $buffer] < $hold_margin} {
                        set met 0
                    }
                }
                if {$met} {
                    break
                }
            }
            if {$kept ne ""} {
                break
            }
        }
        if {$kept ne "" && $margin < [lindex $margins 0]} {
            incr narrowed
        }
        if {$kept eq ""} {
            # taken out by hand, because remove_buffers inside the incremental global route stopped
            # with GRT-0703 in a trial of this stage
            set load [sta::sta_to_db_pin $load]
            set pad_net [$load getNet]
            set source_net [[$inst findITerm A] getNet]
            $load disconnect
            $load connect $source_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $pad_net
            puts [format "%s: no hold buffer fits %.1f ps of setup at SS" $name $setup]
            incr skipped
            continue
        }
        if {[[$inst getMaster] getName] ne $kept} {
            $inst swapMaster [[ord::get_db] findMaster $kept]
        }
        if {!$met} {
            incr short
        }
        puts [format "%s: %s at %s, hold %s ps at SS TT FF and setup %.1f ps at SS before, %s ps kept" $name $kept [get_full_name $load] \
            [join [lmap corner {ss tt ff} {expr {[dict exists $hold $corner] ? [format %.1f [dict get $hold $corner]] : "-"}}]] $setup $margin]
        incr padded
    }
    sta::remove_delay_slew_annotations
    puts "$padded endpoints padded within $hold_margin ps of hold, $short of them still short, $narrowed of them behind ports with the ordinary setup margin only, $skipped left for lack of setup, [llength $untimed] without a setup path"
    return $untimed
}

# slew and hold on extracted wires
# The clock leaves are edited after the incremental route starts: a leaf split ahead of it lost its
# driver's guide, and detailed routing stopped with DRT-0222 (run top-12). Setup is repaired by
# threshold voltage swaps alone, which keep every cell's footprint and pins.
# The slew margin covers the reroute of every signal net below: at a margin of 10 the repair left a
# net at 308.8 ps at SS, and the reroute took it to 323.3 ps against 320 (run top-13). At 20 the repair
# buffers that net among 46 (52 buffers, on run top-13's routed database).
global_route -start_incremental
upsize_clock_leaves 55
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence vt_swap -repair_tns 100

# hold buffers of earlier stages made smaller on paths short of setup at SS
# Repair and global route pad hold on estimated wires, and on the routed wires such a buffer can leave
# far more hold than needed while setup misses: store_data[47] carried two HB4xp67 (232 ps at SS), with
# 64.4 ps of hold at FF and -7.4 ps of setup at sign-off (run top-22). The ECO's reroute below costs
# such port paths about 20 ps of setup, so paths within setup_margin are taken. Each hold buffer on the
# path is tried with every smaller hold cell. The reroute moves hold too, so the swap kept is the one
# that leaves the smaller of setup at SS and hold at every corner largest, with hold_floor kept.
proc trim_hold_buffers {setup_margin hold_floor} {
    set smaller {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
    set block [ord::get_db_block]
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scene ss -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set output [get_property $point pin]
            if {[get_property $output direction] eq "output"} {
                set cell [get_cells -of_objects $output]
                if {[get_property $cell ref_name] in [lrange $smaller 0 end-1]} {
                    lappend cells [get_full_name $cell]
                }
            }
        }
        if {[llength $cells]} {
            lappend endpoints [get_full_name [get_property $path endpoint]] $cells
        }
    }
    set swapped 0
    foreach {name cells} $endpoints {
        set pin [get_pins $name]
        set before [get_property [worst_path $pin max ss] slack]
        set best {}
        set best_window [tcl::mathfunc::min $before {*}[lmap corner {ss tt ff} {get_property [worst_path $pin min $corner] slack}]]
        foreach cell $cells {
            set inst [$block findInst $cell]
            set master [[$inst getMaster] getName]
            foreach candidate [lrange $smaller [expr {[lsearch $smaller $master] + 1}] end] {
                $inst swapMaster [[ord::get_db] findMaster $candidate]
                set setup [get_property [worst_path $pin max ss] slack]
                set hold [tcl::mathfunc::min {*}[lmap corner {ss tt ff} {get_property [worst_path $pin min $corner] slack}]]
                if {$hold >= $hold_floor && min($setup, $hold) > $best_window} {
                    set best [list $cell $candidate $master $setup $hold]
                    set best_window [expr {min($setup, $hold)}]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        if {[llength $best]} {
            lassign $best cell candidate master setup hold
            [$block findInst $cell] swapMaster [[ord::get_db] findMaster $candidate]
            puts [format "%s: %s %s to %s, setup %.1f to %.1f ps at SS, hold %.1f ps" $name $cell $master $candidate $before $setup $hold]
            incr swapped
        }
    }
    puts "$swapped hold buffers made smaller on paths within $setup_margin ps of setup at SS"
}
trim_hold_buffers 30 20
# Flat timing counts the port budgets from the mean over the top's and the tiles' registers, which lay
# 15.2 ps after the top's own mean at SS in release 4, so an endpoint behind an input port keeps 26 ps
# where a hold buffer fits within that, and 10 ps where none does.
read_mode shift
set shift_slacks [hold_slacks 10]
read_mode func
set shift_only [pad_hold_endpoints 10 10 26 [merge_slacks [hold_slacks 10] $shift_slacks] pad_hold_func]
read_mode shift
pad_hold_endpoints 10 10 26 [dict filter $shift_slacks script {name slacks} {expr {$name in $shift_only}}] pad_hold_shift
pad_scan_inputs 20
read_mode func

eco_legalize
global_connect
check_supplies
set changed [eco_changed_nets $reports/13_eco_nets.txt]
global_route -end_incremental -congestion_report_file $reports/13_eco_congestion.rpt
write_db $build/13_eco_placed.odb

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M5-$::env(TOP_MAX_LAYER)
if {$changed} {
    set violations [eco_route $reports/13_eco_drc.rpt]
} else {
    set violations 0
    close [open $reports/13_eco_drc.rpt w]
}
puts "routing violations $violations"
set violations [eco_repair_antennas $reports/13_eco_antenna.rpt $reports/13_eco_drc.rpt $violations]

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
