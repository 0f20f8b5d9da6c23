source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/8_place.odb
read_libs ss
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHLx* DLLx*}

# clock plan
# clk enters at the middle of the south edge and feeds 67 clock gates, which the placer keeps near
# the array's centre. Each gate drives one row of the array (64 flops across the whole width) or the
# element, load or result register, so every gated net gets a tree of its own below its gate, three
# buffers deep, and the builder balances the 67 branches against each other. Clusters of up to 30
# flops within 60 um keep the row trees at one trunk and a few leaf buffers.
# The clock wires are estimated on M5, where the trunks run (19 against the platform's 51 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets

# legal placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
check_supplies

# reports at the slow corner, from the SDC as the tree leaves it
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set reports $build/reports
report_cts -out_file $reports/9_cts.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/9_cts_latency_ss.txt
report_clock_skew -setup -digits 1 >> $reports/9_cts_latency_ss.txt
report_clock_skew -hold -digits 1 >> $reports/9_cts_latency_ss.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build/9_cts.odb
