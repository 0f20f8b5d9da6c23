# one corner a session, as sign-off times it
suppress_message STA 1212
foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_db $::env(ARRIVAL_DB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)

# sign-off takes the mean of the early and late arrival at each clock pin
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# register mean
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} {
        continue
    }
    lappend arrivals [arrival $pin]
}
if {![llength $arrivals]} {
    error "no register is clocked by clk"
}
set lines [list "corner $::env(ARRIVAL_CORNER)"]
lappend lines [format "registers %d %.3f" [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# block clock pins
foreach pin [get_pins -quiet [expr {[info exists ::env(ARRIVAL_PINS)] ? $::env(ARRIVAL_PINS) : {}}]] {
    lappend lines [format "pin %s %.3f" [get_full_name $pin] [arrival $pin]]
}

# written whole at the end, so that a failed session leaves no file
set file [open $::env(ARRIVAL_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
