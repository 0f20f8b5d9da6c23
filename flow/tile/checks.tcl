# one corner a session, so that reports and views never mix corners
proc read_libs {corner} {
    # the kit's SIMPLE libraries carry timing groups on outputs, which are harmless
    suppress_message STA 1212
    foreach lib $::env(TILE_[string toupper $corner]_LIBS) {
        read_liberty $lib
    }
}

# any warning while reading the SDC, such as a name that matches nothing, stops the stage
proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    utl::teeStringBegin
    read_sdc $::env(TILE_SDC)
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $messages]
    if {$warnings > 0} {
        utl::error FLW 11 "$warnings warnings while reading $::env(TILE_SDC) in $mode mode"
    }
}

# check_setup only warns, so its report is read back
proc check_unconstrained {} {
    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[regexp {Warning} $messages]} {
        utl::error FLW 12 "check_setup finds unconstrained or unclocked logic"
    }
}

# the grid check needs cells on their rows, so it waits for legal placement
proc check_supplies {{grid true}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 14 "$open supply pins are unconnected"
    }
    if {$grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

# both corners in one session serve repair, because the tile has no generated clock whose latency could mix them
proc read_corners {} {
    suppress_message STA 1212
    # the fast SIMPLE library adds a plain XOR and XNOR arc beside the conditional ones, which the
    # slow one lacks, so the fast corner times those cells by their conditional arcs
    suppress_message STA 1111
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib $::env(TILE_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

proc report_corners {stage} {
    set reports $::env(TILE_BUILD)/reports
    foreach corner {ss ff} {
        set file $reports/${stage}_timing_$corner.txt
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
        report_clock_latency -scenes $corner -digits 1 >> $file
        puts "$stage $corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
