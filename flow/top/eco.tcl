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

# The routed database is extracted in a session of its own, because extract_parasitics rewrites every
# net's wire without the router's patches.
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/13_route.spef
}
set figures $reports/13_eco_figures.txt
file delete $figures
report_figures before $figures

eco_record_routed

# slew and hold on extracted wires
# Setup is repaired by threshold voltage swaps alone, which keep every cell's footprint and pins.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence vt_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
read_mode shift
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 1
read_mode func

eco_legalize
global_connect
check_supplies
set changed [eco_changed_nets $reports/13_eco_nets.txt]
global_route -end_incremental -congestion_report_file $reports/13_eco_congestion.rpt
write_db $build/13_eco_placed.odb

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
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
