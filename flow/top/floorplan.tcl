set build $::env(TOP_BUILD)
set platform $::env(TOP_PLATFORM)

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_verilog $build/synth.v
link_design bmm

# die from the tile rows, the channels and the spine
set tile_master [[ord::get_db] findMaster bmm_tile]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set channel 10.0
set spine 68.0
set die_width [expr {$channel + 4 * $tile_width + 3 * $channel}]
set die_height [expr {2 * $tile_height + $spine}]
puts "die $die_width x $die_height um from a $tile_width x $tile_height um tile"

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0.27 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db $build/1_floorplan.odb
