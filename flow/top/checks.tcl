# sdc queries that match nothing stop the run
proc read_sdc_strictly {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$path: $message"
    }
}

# unconstrained endpoints, missing port delays, unclocked registers, loops
proc check_constraints {report} {
    set mode $::env(SIGNOFF_MODE)
    if {$mode ne "func"} {
        # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1 (shift), and the
        # registers behind a gate held closed (tiles_off) leave their loads without an arrival, so
        # endpoints in these modes are judged by signoff's early run alone
        set clean [check_setup -verbose -no_input_delay -multiple_clock -loops -generated_clocks > $report]
    } else {
        set clean [check_setup -verbose > $report]
    }
    set file [open $report a+]
    seek $file 0
    puts -nonewline [read $file]
    puts $file "$mode: check_setup [expr {$clean ? {clean} : {not clean}}]"
    close $file
    if {!$clean} {
        error "check_setup is not clean in $mode, see $report"
    }
}

# every supply pin on a supply net of its own kind
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
}

# macros fixed inside the die, on the manufacturing grid, in their planned orientation, apart
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set allowed [dict create bmm_tile {R0 MX} fakeram_256x64 {R0 MY}]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set location [$inst getLocation]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name leaves the die"
        }
        if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $allowed $master] || [$inst getOrient] ni [dict get $allowed $master]} {
            lappend faults "$name ($master) is [$inst getOrient]"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "[expr {[llength $boxes] / 2}] macros legal"
}

# slow and fast corners with the mode's constraints
proc read_timing {mode} {
    define_corners ss ff
    foreach lib $::env(TOP_SS_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(TOP_FF_LIBS) {
        read_liberty -corner ff $lib
    }
    set ::env(SIGNOFF_MODE) $mode
    read_sdc_strictly $::env(TOP_SDC)
    source $::env(TOP_PLATFORM)/setRC.tcl
    set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
}

# hold at both corners in func, then in shift, and back to func
# Every stream input has a minimum delay of 0 and a flop beside its pin, so hold takes the kit's delay
# cells, which the platform otherwise bars with the other xp cells; one does the work of several buffers.
# The shift constraints time the hold from the scan inputs, which func holds at 0.
proc repair_hold_func_shift {margin func_percent shift_percent} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $margin -setup_margin 5 -max_buffer_percent $func_percent
    unset_case_analysis [get_ports scan_in*]
    set ::env(SIGNOFF_MODE) shift
    read_sdc_strictly $::env(TOP_SDC)
    repair_timing -hold -hold_margin $margin -setup_margin 5 -max_buffer_percent $shift_percent
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set ::env(SIGNOFF_MODE) func
    read_sdc_strictly $::env(TOP_SDC)
}

# clock arrivals at each corner: registers, SRAM pins, and each tile's pin plus the tile's own
# insertion delay from its clock tree path arcs, which should land on the registers' mean
proc tile_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set delays {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
        regexp $pattern $text -> delay
        lappend delays $delay
    }
    return $delays
}

# with both corners loaded the latest arrival is the slow corner's and the earliest the fast one's
proc report_clock_arrivals {report} {
    set file [open $report w]
    set ss_lib [lindex $::env(TOP_SS_LIBS) end]
    set ff_lib [lindex $::env(TOP_FF_LIBS) end]
    foreach corner {ss ff} property {arrival_max_rise arrival_min_rise} lib [list $ss_lib $ff_lib] {
        set sums [dict create]
        foreach pin [get_pins -hierarchical */CLK] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            set clock [get_property [lindex [get_property $pin clocks] 0] name]
            dict lappend sums $clock [get_property $pin $property]
        }
        foreach clock [lsort [dict keys $sums]] {
            set arrivals [dict get $sums $clock]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $file [format "%s %s, %d registers: min %.1f mean %.1f max %.1f ps" $corner $clock \
                [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
        }
        foreach pin [get_pins -hierarchical {u_store*u_macro/clk}] {
            puts $file [format "%s %s %.1f ps" $corner [get_full_name $pin] [get_property $pin $property]]
        }
        lassign [tile_insertion $lib] early late
        foreach pin [get_pins u_tile*/clk] {
            set arrival [get_property $pin $property]
            puts $file [format "%s %s %.1f ps, with the tile's insertion %.1f to %.1f ps" $corner \
                [get_full_name $pin] $arrival [expr {$arrival + $early}] [expr {$arrival + $late}]]
        }
    }
    close $file
    puts [exec cat $report]
}

# port registers against their clock's register mean, and clock pin slew, at the slow corner
proc report_port_registers {report} {
    set means [dict create]
    set slews {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clock [get_property [lindex [get_property $pin clocks] 0] name]
        dict lappend means $clock [get_property $pin arrival_max_rise]
        lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
    }
    dict for {clock arrivals} $means {
        dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set cells {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        lappend cells {*}[get_cells -quiet -of_objects [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        lappend cells {*}[get_cells -quiet -of_objects [get_property $path startpoint]]
    }
    set worst [dict create]
    set counts [dict create]
    foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        set pin [get_pins -quiet $cell/CLK]
        if {![llength $pin] || ![get_property $pin is_register_clock]} {
            continue
        }
        set clock [get_property [lindex [get_property $pin clocks] 0] name]
        set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
        if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
            dict set worst $clock [list $offset $cell]
        }
        dict lappend counts $clock $offset
    }
    set file [open $report w]
    dict for {clock arrivals} $counts {
        set over [llength [lmap offset $arrivals {if {abs($offset) > 50} {set offset} else continue}]]
        lassign [dict get $worst $clock] offset cell
        puts $file [format "ss %s: %d port registers, worst %.1f ps from the mean %.1f ps at %s, %d beyond 50 ps" $clock \
            [llength $arrivals] $offset [dict get $means $clock] $cell $over]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over [llength [lmap item $slews {if {[lindex $item 0] > 60} {set item} else continue}]]
    puts $file [format "ss clock pin slew: worst %.1f ps at %s, %d pins over 60 ps" {*}[lindex $slews 0] $over]
    close $file
    puts [exec cat $report]
}
