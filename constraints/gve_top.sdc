# Haven-GVE top constraints

# Core clock
if {![info exists core_period]} {
    set core_period 943
}
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# axi_clk is divided from clk outside the engine and enters on its own port, with its rising edges on
# every second rising edge of clk. Declared as a generated clock of clk, every path between the two
# domains is timed as a single-cycle path of the core clock.
if {![info exists axi_divide]} {
    set axi_divide 2
}
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by $axi_divide [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate of the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port groups
set pc_inputs [get_ports -filter "direction == input" pc*]
set pc_outputs [get_ports -filter "direction == output" pc*]
set vu_inputs [get_ports -filter "direction == input" vu_*]
set vu_outputs [get_ports -filter "direction == output" vu_*]
set axi_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*}
set axi_inputs [get_ports -filter "direction == input" $axi_ports]
set axi_outputs [get_ports -filter "direction == output" $axi_ports]
set test_controls [get_ports {scan_en test_mode}]
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $pc_outputs
set_load 10 $vu_outputs
set_load 4 $axi_outputs
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# Channel controllers
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 377 $pc_inputs
set_input_delay {*}$core_outside -min 0 $pc_inputs
set_output_delay {*}$core_outside -max 377 $pc_outputs
set_output_delay {*}$core_outside -min 0 $pc_outputs

# Vector unit
set_input_delay {*}$core_outside -max 470 $vu_inputs
set_input_delay {*}$core_outside -min 0 $vu_inputs
set_output_delay {*}$core_outside -max 470 $vu_outputs
set_output_delay {*}$core_outside -min 0 $vu_outputs

# AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan and test
# scan_en and test_mode change only between shift and capture, at the scan clock. The flow times
# them at the core period only so that repair sees the shift paths, and inside each slice they
# already reach thousands of flops, so they get no outside delay there. The shift mode gives them
# the tester's own budget. The chain ports get 300 ps, since no budget of the specification
# covers them.
if {![info exists test_control_delay]} {
    set test_control_delay 0
}
set_input_delay {*}$core_outside -max $test_control_delay $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$core_outside -max 300 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 300 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs
set_input_delay {*}$axi_outside -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_outside -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asserted asynchronously and enter a two-stage synchronizer, or in test mode the
# logic directly. Each is bounded to one period of its own clock instead of timed against an edge,
# and has no hold check, which has no meaning for an asynchronous assertion. The zero input delays
# only give the ports a clock for the timer's checks. They take no reference register: with the
# built tree its latency of about 750 ps would count into the bound, which ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports rst_axi_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$core_period * $axi_divide}] -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
