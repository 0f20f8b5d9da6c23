set level $::env(VIEWS_LEVEL)
set name $::env(VIEWS_NAME)
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_DIR)
source flow/$level/checks.tcl

# the constraints set variables of their own, such as corner and mode, so the file names are fixed first
set spef $dir/${name}_$corner.spef
set model $dir/${name}_$corner.lib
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
if {![regsub -all -line {^[ \t]*set_driving_cell[^\n]*$} $text {} text]} {
    error "$::env(VIEWS_SDC) has no set_driving_cell to leave out"
}
set sdc $::env(VIEWS_WORK)/${name}_model.sdc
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
write_timing_model -library_name $library -cell_name $name $model
