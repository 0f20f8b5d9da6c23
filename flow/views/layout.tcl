set name $::env(VIEWS_NAME)
set dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# fill and tap cells have supply pins only, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $dir/$name.v

# the parent routes over the block on a higher layer only, so every layer that it uses is blocked whole
write_abstract_lef -bloat_occupied_layers $dir/$name.lef

# the kit has one set of extraction rules, so the three corners get the same parasitics
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
foreach corner {slow typical fast} {
    write_spef $dir/${name}_$corner.spef
}
