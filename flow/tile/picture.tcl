set build $::env(TILE_BUILD)
read_db $build/8_place.odb
write_def $build/8_place.def
