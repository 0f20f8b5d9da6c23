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
# Leaves of at most 12 registers within 30 um, and buffers every 60 um on the long spans, keep the
# register clock pins within the 60 ps of slew that the typical corner allows.
set tree_options {-root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30
    -distance_between_buffers 60 -repair_clock_nets -dont_use_dummy_load}
clock_tree_synthesis {*}$tree_options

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
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sinks split in halves across their wider spread until each group has at most size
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

# sinks split in halves across their wider spread until each group spans at most span dbu, x and y added
proc compact_clusters {iterms span} {
    set points [lmap iterm $iterms {list $iterm {*}[center [$iterm getBBox]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || $dx + $dy <= $span} {
        return [list $iterms]
    }
    set sorted [lmap point [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [compact_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] [compact_clusters [lrange $sorted $half end] $span]
}

# registers that the builder left on a branch net, beside other buffers or gates, get leaf buffers
# of their own at their centre, because the branch's long wire reaches them with a slow edge
set leaf_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            lappend registers $iterm
        } else {
            incr branches
        }
    }
    if {!$branches || ![llength $registers]} {
        continue
    }
    foreach group [clusters $registers 8] {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [center [$iterm getBBox]] px py
            incr x $px
            incr y $py
        }
        set count [llength $group]
        set leaf_net [clock_buffer BUFx4_ASAP7_75t_R clkbuf_branch_leaf_[incr leaf_index] $net [expr {$x / $count}] [expr {$y / $count}]]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
    }
}
puts "$leaf_index leaf buffers for registers on branch nets"

# clock root at the pin
# The port's driver sees only the few um to a strong buffer beside the pin, which feeds the register
# tree and the tile branch with a sharp edge.
set port_net [[$block findBTerm clk] getNet]
set register_roots [lmap iterm [$port_net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set root_net [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_port $port_net $pin_x [expr {$pin_y + 2000}]]
foreach root $register_roots {
    set iterm [[$block findInst [lindex $root 0]] findITerm [lindex $root 1]]
    $iterm disconnect
    $iterm connect $root_net
}

# tile gates on a branch from the root
# Each tile's own tree is 225 to 310 ps at SS, so the tile pins must see the edge that much earlier
# than the top's registers. A buffer at the spine's centre feeds one buffer for the west and one for
# the east pair of tile columns, and each of those one buffer between the gates of a column's two
# tiles, which face each other across the spine. The middle level halves the long spans, whose
# resistance set the branch's delay on routed estimates.
set columns {}
foreach column {0 1 2 3} {
    lassign [[$block findInst u_tile_gate$column.u_icg] getLocation] x north_y
    lassign [[$block findInst u_tile_gate[expr {$column + 4}].u_icg] getLocation] - south_y
    lappend columns [list $x [expr {($north_y + $south_y) / 2}]]
}
set spine_y [lindex $columns 0 1]
set centre_x [expr {([lindex $columns 0 0] + [lindex $columns 3 0]) / 2}]
set tile_net [clock_buffer BUFx12f_ASAP7_75t_R clkbuf_tiles $root_net $centre_x $spine_y]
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

# SRAM clock pins on a leaf beside the nearest ungated register of clk
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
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
set sram_leaves 0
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
    # a leaf buffer of its own, fed from the register leaf's parent, so that the SRAM can be balanced apart
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set sram_net [clock_buffer BUFx4_ASAP7_75t_R clkbuf_sram_[incr sram_leaves] $parent $x $y]
    [$sram findITerm clk] connect $sram_net
    puts "[$sram getName]/clk on [$sram_net getName] from [$parent getName], [expr {$distance / 1000.0}] um from its nearest register"
}

# leaf nets of clk: driver instance, its clock input, and the register and SRAM clock pins it drives
proc clock_leaves {{clock clk}} {
    set leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne $clock} {
            continue
        }
        dict lappend leaves [get_nets -of_objects $pin] $pin
    }
    if {$clock eq "clk"} {
        foreach pin [get_pins -quiet u_store*u_macro/clk] {
            dict lappend leaves [get_nets -of_objects $pin] $pin
        }
    }
    return $leaves
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc leaf_driver {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
        return {}
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $input] > 1} {
        set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    }
    list $cell [get_property $cell ref_name] $input
}

# leaf drivers of both clocks sized for the clock pin slew
# A leaf over 55 ps at SS on placement estimates gets a stronger buffer, and one still over it is split
# into groups within 20 um: the routed top read 85 ps at TT on a leaf that the estimate put under 70 ps
# at SS (run top-7).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set split 0
set resized 0
set moved 0

# A leaf driver that stands across an SRAM from its registers gets a new driver among them. The
# estimate takes the straight line, but the routed wire goes round the SRAM: two sequencer leaves
# were 83 and 102 um long for 36 and 48 um of pin spread, and gave 85 ps at TT (run top-8).
set sram_boxes [lmap {sram clock} $srams {$sram getBBox}]
proc across_sram {cell iterms} {
    lassign [center [[sta::sta_to_db_inst $cell] getBBox]] x y
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        lassign [center [$iterm getBBox]] px py
        incr sum_x $px
        incr sum_y $py
    }
    set px [expr {$sum_x / [llength $iterms]}]
    set py [expr {$sum_y / [llength $iterms]}]
    foreach box $::sram_boxes {
        if {min($x, $px) < [$box xMax] && max($x, $px) > [$box xMin]
            && min($y, $py) < [$box yMax] && max($y, $py) > [$box yMin]} {
            return 1
        }
    }
    return 0
}

foreach {pass clock} {0 clk 1 clk 2 pclk 3 pclk} {
    estimate_parasitics -placement
    dict for {net pins} [clock_leaves $clock] {
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
        lassign [leaf_driver $net] cell master input
        if {$cell eq ""} {
            continue
        }
        set index [lsearch $sizes $master]
        set across [expr {$index >= 0 && [across_sram $cell [lmap pin $pins {sta::sta_to_db_pin $pin}]]}]
        if {$slew <= 55 && !$across} {
            continue
        }
        if {$across} {
            incr moved
        } elseif {$index >= 0 && $index < [llength $sizes] - 1} {
            [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster [lindex $sizes end]]
            incr resized
            continue
        }
        # a lone far sink gets a small buffer beside it, which loads the long wire least; a wider
        # leaf is split into groups within 20 um, the first kept on its driver and each other on a new one
        set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
        if {[llength $iterms] == 1} {
            set groups [list $iterms]
            set source [[lindex $iterms 0] getNet]
            set master BUFx4_ASAP7_75t_R
        } elseif {$index < 0} {
            # a clock gate keeps its leaf, and the groups hang below it, so that they stay gated
            set groups [compact_clusters $iterms 20000]
            set source [[lindex $iterms 0] getNet]
            set master BUFx12f_ASAP7_75t_R
            if {[llength $groups] == 1} {
                continue
            }
        } else {
            set groups [compact_clusters $iterms 20000]
            set source [[sta::sta_to_db_pin $input] getNet]
            set master BUFx12f_ASAP7_75t_R
            if {[llength $groups] > 1 && !$across} {
                set groups [lrange $groups 1 end]
            } else {
                # one compact group far from its driver: a new driver at the group replaces the old one
                set old [sta::sta_to_db_inst $cell]
                set old_net [[$old findITerm Y] getNet]
                foreach iterm $iterms {
                    $iterm disconnect
                }
                odb::dbInst_destroy $old
                odb::dbNet_destroy $old_net
            }
        }
        foreach group $groups {
            set x 0
            set y 0
            foreach iterm $group {
                lassign [center [$iterm getBBox]] px py
                incr x $px
                incr y $py
            }
            set count [llength $group]
            set half_net [clock_buffer $master clkbuf_split_[incr split] $source [expr {$x / $count}] [expr {$y / $count}]]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $half_net
            }
        }
    }
}
puts "$resized leaf drivers upsized, $split leaf drivers added, $moved leaves across an SRAM given new drivers"

# leaves padded to a common arrival
# Every leaf whose registers arrive earlier than the late end of the tree gets buffers ahead of its
# driver, so that the port registers, the lane stages and the store all sit within a few ps of one
# target at SS. The target is the 95th percentile of the register arrivals as the builder left them,
# and a leaf is padded while it is more than half a buffer's delay early.
# The SRAMs aim 40 ps earlier, since they need 50 ps of hold on inputs from flops beside them.
proc early_leaf {pins} {
    string match *u_macro/clk [get_full_name [lindex $pins 0]]
}
# clock gate above a leaf driver, through its buffers, or none
proc leaf_gate {cell} {
    while {1} {
        set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $input] != 1} {
            return {}
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        if {![llength $driver]} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            return {}
        }
    }
}
proc pad_ahead {cell pin} {
    set input [get_pins -of_objects $cell -filter "lib_pin_name==$pin"]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[sta::sta_to_db_pin $input] getNet] getName] -load_pins $input \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkpad_[incr ::pad]
}

# A gate whose leaves are all early is padded ahead of its clock pin, once for all of them, which
# also gives its enable the later edge.
set pad 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set leaves [clock_leaves]
    set arrivals {}
    dict for {net pins} $leaves {
        lappend arrivals {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
    }
    if {$round == 0} {
        set sorted [lsort -real $arrivals]
        set target [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]
    }
    set gates [dict create]
    dict for {net pins} $leaves {
        set leaf_mean [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
        set leaf_target $target
        if {[early_leaf $pins]} {
            set leaf_target [expr {$target - 40}]
        }
        lassign [leaf_driver $net] cell master input
        if {$cell eq ""} {
            continue
        }
        set gate [leaf_gate $cell]
        dict lappend gates [expr {$gate eq "" ? "none" : [get_full_name $gate]}] \
            [list [expr {$leaf_mean < $leaf_target - 10}] $cell $gate]
    }
    set early 0
    dict for {name members} $gates {
        set flags [lmap member $members {lindex $member 0}]
        if {$name ne "none" && [tcl::mathfunc::min {*}$flags]} {
            pad_ahead [lindex $members 0 2] CLK
            incr early
            continue
        }
        foreach member $members {
            lassign $member is_early cell
            if {$is_early} {
                pad_ahead $cell [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
                incr early
            }
        }
    }
    puts [format "round %d: target %.1f ps at SS, %d gates and leaves padded" $round $target $early]
    if {!$early} {
        break
    }
}
puts "$pad pad buffers ahead of clock gates and leaf drivers"

# tiles and registers aligned
# The tile's registers sit near the late end of its clock tree path arcs (mean 290 ps against arcs of
# 225 to 274 ps at SS in its own sign-off), so the late arc is the target. Whichever side is early is
# delayed at its root, the tile branch ahead of its centre buffer and the register tree at the pin.
lassign [tile_insertion [lindex $::env(TOP_SS_LIBS) end]] early late
set heads [lmap root $register_roots {join $root /}]
set tile_heads [list clkbuf_tiles/A]
for {set added 0} {$added < 40} {incr added} {
    estimate_parasitics -placement
    set registers {}
    dict for {net pins} [clock_leaves] {
        lappend registers {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
    }
    set register_mean [mean $registers]
    set tile_mean [expr {[mean [lmap pin [get_pins u_tile*/clk] {get_property $pin arrival_max_rise}]] + $late}]
    puts [format "registers %.1f ps, tile registers %.1f ps at SS" $register_mean $tile_mean]
    # a stage is about 20 ps, so the loop stops within 12 ps or where the sign turns
    set offset [expr {$tile_mean - $register_mean}]
    if {abs($offset) < 12 || ($added && $offset * $last_offset < 0)} {
        break
    }
    set last_offset $offset
    if {$tile_mean > $register_mean} {
        set chain heads
    } else {
        set chain tile_heads
    }
    lassign [split [lindex [set $chain] 0] /] head_inst head_pin
    set input [[$block findInst $head_inst] findITerm $head_pin]
    # each stage stands at the driver, so that it drives the span itself and adds one buffer's delay
    set source [[[$input getNet] getFirstOutput] getInst]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$input getNet] getName] -load_pins [set $chain] \
        -location [lmap value [$source getLocation] {expr {$value / 1000.0}}] -buffer_name clkdelay_$added
    set driver [[[[$block findInst $head_inst] findITerm $head_pin] getNet] getFirstOutput]
    set $chain [list "[[$driver getInst] getName]/A"]
}
puts "$added delay buffers ahead of the register tree or the tile branch"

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
report_port_registers $reports/10_cts_ports.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $build/10_cts.odb
