if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
if {$mode ni {func shift tiles_off}} {
    error "bmm.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM has a typical view only, so it gets 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# tiles switched off: the sequencer's isolation register holds 1 and the tile clock gates are closed
if {$mode eq "tiles_off"} {
    set tile_gate_enables [get_pins u_tile_gate*/ENA]
    if {![llength $tile_gate_enables]} {
        error "bmm.sdc: no tile clock gate found"
    }
    set_case_analysis 0 $tile_gate_enables

    set isolation_register [get_pins u_power.isolate*/QN]
    if {[llength $isolation_register] != 1} {
        error "bmm.sdc: expected one isolation register, found [llength $isolation_register]"
    }
    # the register keeps its state on QN, so isolation = 1 is QN = 0
    set_case_analysis 0 $isolation_register
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# element and command stream
set stream_inputs [get_ports {in_*}]
set_input_delay {*}$clk_outside -max 450 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs

# result stream
set stream_outputs [get_ports {out_*}]
set_output_delay {*}$clk_outside -max 450 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# store write
set store_inputs [get_ports {store_*}]
set_input_delay {*}$clk_outside -max 550 $store_inputs
set_input_delay {*}$clk_outside -min 0 $store_inputs

# core reset, deasserted by the chip's reset controller on clk
set_input_delay {*}$clk_outside -max 450 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# apb and its reset on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# power handshake with the package regulator
set_input_delay -clock clk 0 [get_ports power_good]
set_output_delay -clock clk 0 [get_ports power_request]
# power_good is asynchronous and only enters a two-flop synchronizer, so the path is bounded to one clk period
# and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports power_good]
set_false_path -hold -from [get_ports power_good]
# the regulator samples power_request asynchronously and waits for it in a four-phase handshake
set_max_delay 1000 -ignore_clock_latency -to [get_ports power_request]
set_false_path -hold -to [get_ports power_request]

# scan
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$clk_outside -max 3000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 3000 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
if {$mode ne "shift"} {
    # scan_en is 0 outside shift, so no scan input is captured and no scan output is sampled
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
}

# clk and pclk crossings
# every crossing ends in a two-flop synchronizer or on data held until a synchronized flag, so each is
# bounded to one clk period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
