source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
read_db $build/13_fill.odb
read_libs [dict get {slow ss fast ff typical tt} $corner]
set ::env(TILE_ABSTRACT) 1
set ::clock_tree_built 1
read_constraints func
read_spef $build/13_fill.spef

# timing view of this corner alone, with the routed clock tree's latency in every arc
write_timing_model -library_name bmm_tile_$corner -cell_name bmm_tile $build/bmm_tile_$corner.lib

# the top routes over the tile on M7 only, so every layer that the tile uses is blocked whole
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/bmm_tile.lef
}
