set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Scan shift: every scan flop takes SI, and test mode lets rst_n reach each domain's reset directly.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both resets high through shift, since a reset there would clear the chains. Left
# free, rst_n would reach uop_valid through the reset bypass and a flop's clear within one shift
# cycle, a path that the shift protocol never uses.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The fakeram macros have only a typical view, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# PORT BUDGETS
# Every port takes half of the 10 ns shift period each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports -filter "direction == input" {fetch_* redirect_* uop_* rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {fetch_* uop_* scan_out[*]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_rst_n ring_in[*] ring_in_valid}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# The tester drives clk and ring_clk in shift from one source, both at 100 MHz and in phase, so the
# two clocks are timed together here, each with its own tree. The chains that hold ring flops pass
# into their clk flops through a lockup latch that is open while ring_clk is low, which leaves half
# a shift period for setup and for hold against the skew between the two trees.
# In shift every scan flop takes SI, so the D input of each clk synchronizer's first stage, which a
# ring_clk flop drives, captures nothing. Its hold check against the later clk tree is left out.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_cache_enable_synchronizer.first_stage*/D u_bist_controller.u_start_synchronizer.first_stage*/D}]
