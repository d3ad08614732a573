# gve_slice flow constraints

# Core clock
if {![info exists clk_period]} {
    set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a 10% derate at every corner
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
# Timing views are written without drivers, so the top's own driver is not counted twice.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# Port groups
# scan_en and test_mode stay free here, so placement and repair see the shift paths too.
set channel_inputs [get_ports {pc0_cmd_ready pc0_rdata_valid pc0_rdata pc1_cmd_ready pc1_rdata_valid pc1_rdata}]
set channel_outputs [get_ports {pc0_cmd_valid pc0_cmd pc0_wdata pc1_cmd_valid pc1_cmd pc1_wdata}]
set north_inputs [get_ports {tile_valid tile_mode tile_rows tile_groups tile_chunks tile_row_base cfg_* seg_valid seg_data res_credit rst_n scan_en test_mode scan_in}]
set north_outputs [get_ports {tile_ready seg_ready res_valid res_data res_lane_valid res_group scan_out}]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Channel ports meet the top's pc ports through a buffer in the top's port band, so they take the
# top's 377 ps and the band's 45 ps: the band's BUFx4 took 41.8 ps at SS between pc7_cmd_ready and
# slice 3 on top-route-15. Inputs take 18 ps more, for the setup margin that the top's route repair
# keeps on them (15 ps) and the slice's timing view: with 402 ps the command-ready inputs into the
# schedulers' clock gates met here with 37.8 ps and lacked 33.6 to 48.4 ps at the top, which then
# clocked the slices later and lost that much on their north outputs. Inputs also hold 30 ps past the
# slice's own reference: at the top the reference register's early clock and the capturing
# register's late clock both run through the top's trunk, which the slice alone does not see.
set_input_delay {*}$outside -max 440 $channel_inputs
set_input_delay {*}$outside -min -30 $channel_inputs
set_output_delay {*}$outside -max 422 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# North ports face top registers across the bus channel, up to 300 um away for slices 2 and 3. The top's
# part is its register's clock-to-output (SDFHx1, 67 ps) and 300 um of M6 with two BUFx6f repeaters
# (164 ps) for an input, or the wire and its register's setup (55 ps) for an output: with the 5% derate
# about 245 and 230 ps. The budget gives the top 300 ps each way.
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 300 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
