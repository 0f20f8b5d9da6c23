set build $::env(TILE_BUILD)
set platform $::env(TILE_PLATFORM)

foreach lef $::env(TILE_LEFS) {
    read_lef $lef
}
read_verilog $build/synth.v
link_design bmm_tile

# cell area as it will be after the scan swap
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# square core at the planned utilization, on the row grid, within the space that the top keeps for a tile
set utilization 0.52
set row_height 0.27
set margin [expr {2 * $row_height}]
set side_limit 85.0
set core_side [expr {sqrt($cell_area / $utilization)}]
set side [format %.3f [expr {round(($core_side + 2 * $margin) / $row_height) * $row_height}]]
if {$side > $side_limit} {
    utl::warn FLW 1 "[expr {round($utilization * 100)}]% needs a side of $side um, over the $side_limit um kept at the top"
    set side [format %.3f [expr {floor($side_limit / $row_height) * $row_height}]]
}
set core_high [expr {$side - $margin}]
set core_util [expr {100.0 * $cell_area / (($side - 2 * $margin) ** 2)}]
puts [format "tile side %.3f um, cell area %.1f um2 after the scan swap, %.1f%% of the core" $side $cell_area $core_util]

initialize_floorplan -die_area "0 0 $side $side" -core_area "$margin $margin $core_high $core_high" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db $build/1_floorplan.odb
