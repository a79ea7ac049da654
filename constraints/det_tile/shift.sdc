# core clock at the scan shift rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
# scan_en is high for the whole shift, so the flops take their scan inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Each output drives its wire up a channel of the top to a buffer in the spine's first row, up to 13.5 fF at
# sign-off's extraction, and the top holds every pin, these included, to 227 ps of transition. So the outputs
# are timed and repaired with 15 fF and held to 227 ps here.
set_load 15 [all_outputs]
set_max_transition 227 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# data inputs and scan inputs
# earliest arrivals as in the functional mode
set port_share [expr {0.40 * $core_period}]
set row_hold 24
set operand_hold 40
set row_inputs [get_ports {row_data[*]}]
set operand_inputs [get_ports {bcast_* core_rst_n}]
set_input_delay {*}$outside -max $port_share [concat $row_inputs $operand_inputs]
set_input_delay {*}$outside -min $row_hold $row_inputs
set_input_delay {*}$outside -min $operand_hold $operand_inputs
set scan_hold 0
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max $port_share $scan_inputs
set_input_delay {*}$outside -min $scan_hold $scan_inputs

# tile index
# tile_index is a strap that the top ties to the tile's number. It never switches, but it is registered at the pin
# like the operands and gets their budget, so that the pin register's path has a bound.
set strap_inputs [get_ports {tile_index[*]}]
set_input_delay {*}$outside -max $port_share $strap_inputs
set_input_delay {*}$outside -min $operand_hold $strap_inputs

# scan outputs and results
set data_outputs [get_ports {res_data[*] res_valid scan_out[*]}]
set_output_delay {*}$outside -max $port_share $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
