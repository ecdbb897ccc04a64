# Asity-NTO functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Scan held off
# In functional mode the clock muxes pass the functional clocks, every scan flop loads its D input, and
# the scan clock and scan inputs are held low outside the block.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# core_clk
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# Divide-by-2 of core_clk. It is defined on the clock mux that follows the divider register, because one
# on the register's own output stops the tree builder. Its master is named, since the layout steps put the
# scan clock on core_clk as well.
set cfg_mux_out [get_pins -of_objects [get_cells u_clocks/u_cfg_mux/u_cell] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 $cfg_mux_out
set_clock_uncertainty -setup 56.47 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# net_clk
create_clock -name net_clk -period 1280 [get_ports net_clk]
set_clock_uncertainty -setup 38.4 [get_clocks net_clk]
set_clock_uncertainty -hold 8 [get_clocks net_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# West edge, TCP engine on net_clk
set net_outside [at_mean_arrival net_clk]
set net_inputs [get_ports -filter "direction == input" {net_rx_* net_tx_*}]
set net_outputs [get_ports -filter "direction == output" {net_rx_* net_tx_*}]
set_input_delay {*}$net_outside -max 512 $net_inputs
set_input_delay {*}$net_outside -min 0 $net_inputs
set_output_delay {*}$net_outside -max 512 $net_outputs
set_output_delay {*}$net_outside -min 0 $net_outputs

# East edge, host fabric on core_clk
set core_outside [at_mean_arrival core_clk]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -max 470 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 470 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# North edge, phase of cfg_clk on core_clk
set_output_delay {*}$core_outside -max 470 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# North edge, register interface on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$cfg_outside -max 1035 $csr_inputs
set_input_delay {*}$cfg_outside -min 0 $csr_inputs
set_output_delay {*}$cfg_outside -max 1035 $csr_outputs
set_output_delay {*}$cfg_outside -min 0 $csr_outputs

# Resets
# Each reset asserts asynchronously at its synchronizer, so it gets a bound from the pin in place of a
# budget, and no hold check. The input delays only give the paths a start; net_rst_n has the west budget.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$net_outside -max 512 [get_ports net_rst_n]
set_input_delay {*}$net_outside -min 0 [get_ports net_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set reset_inputs [get_ports {core_rst_n net_rst_n cfg_rst_n}]
set_max_delay 940 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# net_clk and core_clk crossings
# The two clocks are asynchronous. Gray pointers and flags cross through synchronizers, so each direction
# gets a bound of one core period for the pointer skew and no hold check.
set_max_delay 940 -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks core_clk]
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks net_clk]
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks net_clk]

