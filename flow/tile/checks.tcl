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
