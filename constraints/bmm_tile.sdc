set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "bmm_tile.sdc: unknown mode $mode"
}

# clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# mode
if {$mode eq "shift"} {
    # shift mode selects the scan input of every flop and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan enable stays low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set inputs [get_ports {clk rst_n scan_en scan_in[*] elem_* load_*}]
set outputs [get_ports {result_* scan_out[*]}]
# the timing views are written without the driver, because write_timing_model counts it into every arc
if {![info exists ::env(TILE_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 2.0 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# element, load and scan inputs, each from a top flop a few um away
# The top clocks those flops early by the tile's insertion delay, so the input minimum of 60 ps
# carries that margin and keeps hold buffers off every input.
set data_inputs [get_ports {rst_n scan_in[*] elem_* load_*}]
set_input_delay -max 300 {*}$outside $data_inputs
set_input_delay -min 60 {*}$outside $data_inputs

# result and scan outputs, to the clamps and the output stage beside the tile
set_output_delay -max 300 {*}$outside $outputs
set_output_delay -min 0 {*}$outside $outputs
