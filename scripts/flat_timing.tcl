set out $::env(FLAT_OUT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ne ""}]
file mkdir $out

# inputs
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $top_spef $tile_spef] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty input $path"
    }
}

# libraries and netlists
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design bmm

# no Liberty of the tile is read, so each tile must come in as its own netlist
set tiles [get_cells -filter "ref_name == bmm_tile" *]
if {![llength $tiles]} {
    error "no bmm_tile instance in the top netlist"
}
foreach tile $tiles {
    if {![llength [get_cells [get_full_name $tile]/*]]} {
        error "[get_full_name $tile] has no cells, so the tile netlist was not linked"
    }
}

# parasitics
# Any warning from read_spef means that the SPEF and the netlist disagree, so it stops the run.
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "read_spef $args: $message"
    }
    if {[regexp -line {^(Warning|Error).*$} $text line]} {
        error "read_spef $args: $line"
    }
}
read_parasitics $top_spef
foreach tile $tiles {
    read_parasitics -path [get_full_name $tile] $tile_spef
}

# every loaded driver annotated
# a driver without loads (dummy clock loads, unused inputs) has no parasitics, so only loaded ones count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated_count]} {
    error "unparsed annotation report: [lindex $lines 0]"
}
if {![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines end] -> partial_count]} {
    error "unparsed annotation report: [lindex $lines end]"
}
set unannotated {}
foreach name [lrange $lines 1 $unannotated_count] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets $name]
    }
    if {$net ni {NULL {}} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial_count} {
    error "parasitics missing on [llength $unannotated] loaded drivers ([lrange $unannotated 0 9]) and partly on $partial_count"
}

# constraints
# The top's SDC is applied flat. It defines both clocks, the port budgets and every exception, while the
# tile's SDC adds only port budgets, which real paths replace here, and case analysis on scan_en. Port
# budgets then count from the mean arrival over the tile flops as well as the top's.
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# tile scan enable
# The tile's SDC holds scan_en by case analysis. Flat, the value must come from the top's scan_en and
# test_mode through its logic, so it is checked here rather than set.
set scan_value [expr {$::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}]
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $tile]/scan_en] -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] ne $scan_value} {
            error "[get_full_name $pin] is not held at $scan_value in $::env(SIGNOFF_MODE)"
        }
    }
}

# every endpoint constrained, no loop, no clock missing
sta::redirect_string_begin
check_setup -verbose
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
    set file [open $out/check_setup.txt w]
    puts $file $setup_problems
    close $file
    error "check_setup found problems, listed in $out/check_setup.txt"
}

# registers of the top and of the tiles
set tile_names [lmap tile $tiles { get_full_name $tile }]
set top_registers {}
set tile_registers {}
foreach register [all_registers] {
    if {[lindex [split [get_full_name $register] /] 0] in $tile_names} {
        lappend tile_registers $register
    } else {
        lappend top_registers $register
    }
}

# worst slack, total negative slack and violating endpoints of a set of paths, and each tile's worst
# slack, found by the tile name in the endpoint (into a tile) or in the startpoint (out of a tile)
proc summarize {group side tile_end args} {
    set worst {}
    set by_tile {}
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
        if {$tile_end ne ""} {
            set tile [lindex [split [get_full_name [get_property $path_end $tile_end]] /] 0]
            if {![dict exists $by_tile $tile] || $slack < [dict get $by_tile $tile]} {
                dict set by_tile $tile $slack
            }
        }
    }
    set slacks [dict values $worst]
    if {![llength $slacks]} {
        error "no $side paths in $group"
    }
    set negative [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]
    return [list [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$negative] [llength $negative] [llength $slacks] $by_tile]
}

set rows {}
set tile_rows {}
set failed 0
foreach {check side} {setup max hold min} {
    foreach {group tile_end filter} [list \
            all "" {} \
            into_tiles endpoint [list -from $top_registers -to $tile_registers] \
            out_of_tiles startpoint [list -from $tile_registers -to $top_registers] \
            inside_tiles "" [list -from $tile_registers -to $tile_registers] \
            from_inputs "" [list -from [all_inputs]] \
            to_outputs "" [list -to [all_outputs]]] {
        lassign [summarize $group $side $tile_end {*}$filter] worst total count endpoints by_tile
        lappend rows [format "%-6s %-13s %10.1f %12.1f %10d %10d" $check $group $worst $total $count $endpoints]
        dict for {tile slack} $by_tile {
            lappend tile_rows [format "%-6s %-13s %-8s %10.1f" $check $group $tile $slack]
        }
        if {$worst < 0} {
            set failed 1
        }
    }
}

# worst paths, those across the tile boundary in full
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $out/hold.rpt
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -from $top_registers -to $tile_registers -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap} -digits 1 > $out/${name}_into_tiles.rpt
    report_checks -path_delay $side -from $tile_registers -to $top_registers -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap} -digits 1 > $out/${name}_out_of_tiles.rpt
}

# summary
set clock_mean [mean_clock_arrival clk]
if {$estimate} {
    set verdict ESTIMATE
} elseif {$failed} {
    set verdict FAIL
} else {
    set verdict PASS
}
set summary [open $out/summary.txt w]
puts $summary "flat timing of bmm, mode $::env(SIGNOFF_MODE), corner $::env(FLAT_CORNER): $verdict"
if {$estimate} {
    puts $summary "These figures are an estimate and never a pass: $::env(FLAT_ESTIMATE)."
}
puts $summary "top netlist $::env(FLAT_TOP_NETLIST), parasitics $top_spef"
puts $summary "tile netlist $::env(FLAT_TILE_NETLIST), parasitics $tile_spef, read for [llength $tiles] instances"
puts $summary "registers: [llength $top_registers] in the top, [llength $tile_registers] in the tiles"
puts $summary [format "clk mean arrival %.1f ps over the registers of top and tiles, which port budgets count from" $clock_mean]
puts $summary ""
puts $summary [format "%-6s %-13s %10s %12s %10s %10s" check paths worst_ps tns_ps violating endpoints]
puts $summary [join $rows \n]
puts $summary ""
puts $summary [format "%-6s %-13s %-8s %10s" check paths tile worst_ps]
puts $summary [join $tile_rows \n]
close $summary

if {$estimate} {
    exit 2
}
if {$failed} {
    exit 1
}
