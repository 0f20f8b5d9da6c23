set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n elem_valid elem_data[*] load_valid load_row[*] load_transpose load_data[*] scan_in[*]}]
set data_outputs [get_ports {result_valid result_data[*] scan_out[*]}]

# the driving top flops sit a few um away and are clocked early by the tile insertion delay, so the
# input minimum carries that margin to avoid hold buffers on every input
set_input_delay -max 300 {*}$outside $data_inputs
set_input_delay -min 60 {*}$outside $data_inputs
set_output_delay -max 300 {*}$outside $data_outputs
set_output_delay -min 0 {*}$outside $data_outputs

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 2.0 $data_outputs
