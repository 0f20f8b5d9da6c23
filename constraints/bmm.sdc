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
# sign-off takes the tile abstract, like the SRAM, as a view without corners of its own, so it
# gets the same 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */bmm_tile]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */bmm_tile]

# mode
if {$mode eq "shift"} {
    # shift mode selects the scan inputs of every flop and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
    # test_mode also releases isolation and the tile input hold during shift
    set_case_analysis 1 [get_ports test_mode]
} else {
    # scan enable stays low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test mode stays low in functional operation
    set_case_analysis 0 [get_ports test_mode]
}

# tiles switched off: the sequencer holds isolation at 1 and the tile clock gates closed
if {$mode eq "tiles_off"} {
    # the tile clock gates are disabled while VDD_BMM is off
    set_case_analysis 0 [get_pins {u_tile_gate*.u_icg/ENA}]
    # the isolation register holds 1, which the flop stores inverted on QN
    set_case_analysis 0 [get_pins {u_power.isolate_q_reg/QN}]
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
# The reset reaches every lane stage across the die from the south centre channel, so the reset
# controller must drive it from a register beside the pin, within 350 ps of the clock.
set_input_delay {*}$clk_outside -max 350 [get_ports rst_n]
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

# scan, chain 70 on pclk and the rest on clk
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 70} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 3000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 3000 [get_ports {scan_in[70]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[70]}]
set_output_delay {*}$pclk_outside -max 3000 [get_ports {scan_out[70]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[70]}]
if {$mode ne "shift"} {
    # outside shift the tester holds every scan input low and samples no scan output, and scan_en is 0
    set_case_analysis 0 $scan_inputs
    set_false_path -to $scan_outputs
}

# clk and pclk crossings
# every crossing ends in a two-flop synchronizer or on data held until a synchronized flag, so each is
# bounded to one clk period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# presetn reaches the top up to 4 ns after pclk and is also synchronized into clk, so its bound there
# is the outside budget plus one clk period inside
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# rst_n is also synchronized into pclk. Its input delay counts from a register at the mean clk arrival,
# late-derated by 5%, which the clk to pclk bound leaves out, so its own bound adds that arrival at the
# latest corner to one clk period.
set clk_mean 0.0
foreach corner [sta::scenes] {
    set clk_mean [expr {max($clk_mean, 1.05 * [mean_clock_arrival clk $corner])}]
}
set_max_delay [expr {1000 + $clk_mean}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
