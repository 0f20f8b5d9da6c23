set level $::env(VIEWS_LEVEL)
set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_DIR)
source flow/$level/checks.tcl

# the constraints set variables of their own, such as corner and mode, so the file names are fixed first
set spef $dir/${name}_$corner.spef
set model $dir/${name}_$corner.lib
set draft $::env(VIEWS_WORK)/${name}_$corner.lib
set library ${name}_$corner

suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# write_timing_model counts an input's driving cell into every arc, so the model is timed from a copy
# of the constraints without set_driving_cell
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
set drivers [regexp -all -inline -line {^[ \t]*set_driving_cell[^\n]*$} $text]
if {![llength $drivers]} {
    error "$::env(VIEWS_SDC) has no set_driving_cell to leave out"
}
regsub -all -line {^[ \t]*set_driving_cell[^\n]*$} $text {} text
set sdc $::env(VIEWS_WORK)/${name}_${corner}_model.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
if {$level eq "top"} {
    set ::env(SIGNOFF_MODE) func
    read_sdc_strictly $sdc
} else {
    set ::env(TILE_SDC) $sdc
    read_constraints func
}

# the parasitics come after the constraints, because a load set after them is timed wrongly
read_spef $spef

# one corner a session, so that the fast view keeps its own clock to output
write_timing_model -library_name $library -cell_name $name $draft

# clock tree path arcs
# the arcs are measured again at the registers as sign-off measures them, with the clock ports driven and midway
# between early and late. write_timing_model ranks SRAM and tile clock pins with the registers, and a tile pin by its
# arrival plus the tile's own arc, but writes the arrival alone, which put the top's minimum above its maximum.
foreach line $drivers {
    eval $line
}

proc replace_tree_arc {text port kind rise fall} {
    set start [string first "pin(\"$port\") \{" $text]
    if {![regexp -indices -start [expr {$start + 1}] {\n    (pin|bus)\(} $text end]} {
        set end [string length $text]
    }
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\)}]
    if {$start < 0 || ![regexp -indices -start $start $pattern $text -> rise_at fall_at] || [lindex $fall_at 1] > [lindex $end 0]} {
        error "no scalar ${kind}_clock_tree_path arc on pin $port"
    }
    set text [string replace $text {*}$fall_at [format %.5f $fall]]
    return [string replace $text {*}$rise_at [format %.5f $rise]]
}

set file [open $draft]
set text [read $file]
close $file
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set fall_time [sta::time_sta_ui [$clock time fall]]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        foreach edge {rise fall} offset [list 0 $fall_time] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            dict lappend arrivals $edge [expr {($early + $late) / 2 - $offset}]
        }
    }
    if {![dict size $arrivals]} {
        error "$port clocks no register"
    }
    set rise [dict get $arrivals rise]
    set fall [dict get $arrivals fall]
    set text [replace_tree_arc $text $port min [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::min {*}$fall]]
    set text [replace_tree_arc $text $port max [tcl::mathfunc::max {*}$rise] [tcl::mathfunc::max {*}$fall]]
    puts [format "%s: %d registers, rising arrival %.1f to %.1f ps, mean %.1f ps" $port [llength $rise] \
        [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::max {*}$rise] [expr {[tcl::mathop::+ {*}$rise] / [llength $rise]}]]
}
set file [open $model w]
puts -nonewline $file $text
close $file
