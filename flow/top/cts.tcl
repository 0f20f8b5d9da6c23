source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/9_place.odb
read_timing func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# The tree builder would put the SRAMs on one macro tree with the tiles and clock them far ahead of
# the registers, so their clock pins are taken off clk here and joined to the register tree after it.
# The tile clock gates are taken off too and get a branch of their own from the clock port.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        lappend srams $inst [$pin getNet]
        $pin disconnect
    } elseif {[string match {u_tile_gate*.u_icg} [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

# clock plan
# clk enters in the south centre channel. The register tree is balanced on its own, with the clock
# gates' branches, and the tile gates' branch is built after it.
# The clock wires are estimated on M5, where the trunks run (19 against the platform's 51 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set tree_options {-root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets
    -dont_use_dummy_load -no_insertion_delay}
clock_tree_synthesis {*}$tree_options

# tile gates on a branch from the port
# Each tile's own tree is 225 to 310 ps at SS, so the tile pins must see the edge that much earlier
# than the top's registers. The branch starts at the port, a buffer at the spine's centre feeds one
# buffer for the west and one for the east pair of tile columns, and each of those one buffer between
# the gates of a column's two tiles, which face each other across the spine. The middle level halves
# the long spans, whose resistance set the branch's delay on routed estimates.
set port_net [[$block findBTerm clk] getNet]
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}
set columns {}
foreach column {0 1 2 3} {
    lassign [[$block findInst u_tile_gate$column.u_icg] getLocation] x north_y
    lassign [[$block findInst u_tile_gate[expr {$column + 4}].u_icg] getLocation] - south_y
    lappend columns [list $x [expr {($north_y + $south_y) / 2}]]
}
set spine_y [lindex $columns 0 1]
set centre_x [expr {([lindex $columns 0 0] + [lindex $columns 3 0]) / 2}]
set tile_net [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_tiles $port_net $centre_x $spine_y]
set tile_root [$block findInst clkbuf_tiles]
foreach side {west east} pair {{0 1} {2 3}} {
    set x [expr {([lindex $columns [lindex $pair 0] 0] + [lindex $columns [lindex $pair 1] 0]) / 2}]
    set side_net [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_tiles_$side $tile_net $x $spine_y]
    foreach column $pair {
        lassign [lindex $columns $column] x y
        set net [clock_buffer BUFx8_ASAP7_75t_R clkbuf_tiles_$column $side_net $x $y]
        # the wrapper's ICGx1 left 140 ps of slew at SS on the tile's clock pin, hence the larger gate
        foreach tile [list $column [expr {$column + 4}]] {
            set gate [$block findInst u_tile_gate$tile.u_icg]
            $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
            [$gate findITerm CLK] connect $net
        }
    }
}

# SRAM clock pins on the leaf net of the nearest ungated register
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[ungated $net]} {
        lappend leaves [center [$inst getBBox]] $net
    }
}
foreach {sram clock} $srams {
    lassign [center [[$sram findITerm clk] getBBox]] x y
    set best {}
    set distance inf
    foreach {point net} $leaves {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    [$sram findITerm clk] connect $best
    puts "[$sram getName]/clk on [$best getName], [expr {$distance / 1000.0}] um from its nearest register"
}

# one buffer between a net and some of its loads, at their centre
# sinks split in halves across their wider spread until a buffer drives at most eight, to keep the
# leaf slew within the 60 ps that the typical corner allows
proc clusters {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[center [$iterm getBBox]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

proc delay_sinks {sinks} {
    set block [ord::get_db_block]
    set by_net [dict create]
    foreach sink $sinks {
        lassign [split $sink /] inst pin
        set iterm [[$block findInst $inst] findITerm $pin]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    dict for {name iterms} $by_net {
        set net [$block findNet $name]
        foreach group [clusters $iterms 8] {
            set x 0
            set y 0
            foreach iterm $group {
                lassign [center [$iterm getBBox]] px py
                incr x $px
                incr y $py
            }
            set count [llength $group]
            set index [incr ::delay_buffers]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkdelay_leaf_$index]
            set loads [odb::dbNet_create $block clknet_delay_$index]
            $loads setSigType CLOCK
            $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
            $buffer setPlacementStatus PLACED
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $loads
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $loads
        }
    }
}
set ::delay_buffers 0

# The builder hangs the clock gates and the ungated registers on the same leaves, so the gated
# registers are an ICG and its branch later. Each leaf's ungated registers and SRAMs are delayed
# behind buffers of their own until they meet the gated registers' mean at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated {}
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
        set pin CLK
    } elseif {$name eq "fakeram_256x64"} {
        set pin clk
    } else {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
    if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne "clk"} {
        continue
    }
    if {[ungated $net]} {
        dict lappend leaf_sinks [$net getName] "[$inst getName]/$pin"
    } elseif {$pin eq "CLK"} {
        lappend gated [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    }
}
set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
puts [format "gated registers %.1f ps at SS" $gated_mean]
dict for {net sinks} $leaf_sinks {
    for {set step 0} {$step < 8} {incr step} {
        set arrivals [lmap sink $sinks {get_property [get_pins $sink] arrival_max_rise}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$mean > $gated_mean - 20} {
            break
        }
        delay_sinks $sinks
        estimate_parasitics -placement
    }
    puts [format "%s: %d sinks at %.1f ps after %d buffers" $net [llength $sinks] $mean $step]
}

# register tree delayed until the tiles' own trees end on the registers' mean at SS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The tile's registers sit near the late end of its clock tree path arcs (mean 290 ps against arcs of 225
# to 274 ps at SS in its own sign-off), so the late arc is the target.
lassign [tile_insertion [lindex $::env(TOP_SS_LIBS) end]] early late
set tile_tree $late
set register_root [[lindex [$port_net getITerms] 0] getInst]
if {$register_root eq $tile_root} {
    set register_root [[lindex [$port_net getITerms] 1] getInst]
}
for {set added 0} {$added < 40} {incr added} {
    set registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_property [lindex [get_property $pin clocks] 0] name] eq "clk"} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set tiles [lmap pin [get_pins u_tile*/clk] {get_property $pin arrival_max_rise}]
    set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] + $tile_tree}]
    puts [format "registers %.1f ps, tile registers %.1f ps at SS" $register_mean $tile_mean]
    if {$tile_mean - $register_mean < 12} {
        break
    }
    set input [$register_root findITerm A]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$input getNet] getName] \
        -load_pins [list [$register_root getName]/A] -location [lmap value [$register_root getLocation] {expr {$value / 1000.0}}] \
        -buffer_name clkdelay_$added
    set register_root [[[$input getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
}
puts "$added delay buffers ahead of the register tree"

# legal placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

# reports from the SDC as the tree leaves it, both corners
set ::clock_tree_built 1
read_sdc_strictly $::env(TOP_SDC)
estimate_parasitics -placement
set reports $build/reports
report_cts -out_file $reports/10_cts.txt
report_clock_arrivals $reports/10_cts_clock.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/10_cts.odb
