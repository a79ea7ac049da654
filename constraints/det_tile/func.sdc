# core clock
set core_period 889
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
# scan_en is low in functional mode, so the scan inputs of the flops and the test enables of the clock gates carry no path.
set_case_analysis 0 [get_ports scan_en]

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

# operand inputs and reset
# each comes from a register of the top and its wire across the channel, which take 40% of the period. The earliest
# arrival is what the top delivers at FF against the mean clock of the tile's registers (flat timing of release
# 1.2: row data from 34 ps, broadcast operands from 50 ps, reset from 77 ps), less 10 ps for skew between the two
# clock trees.
set port_share [expr {0.40 * $core_period}]
set row_hold 24
set operand_hold 40
set row_inputs [get_ports {row_data[*]}]
set operand_inputs [get_ports {bcast_* core_rst_n}]
set_input_delay {*}$outside -max $port_share [concat $row_inputs $operand_inputs]
set_input_delay {*}$outside -min $row_hold $row_inputs
set_input_delay {*}$outside -min $operand_hold $operand_inputs

# scan inputs
# the top's scan_in ports reach these pins through an input buffer and a wire, from 7 ps at FF, so with the same
# share for skew their earliest arrival is taken as 0.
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

# results and scan outputs
set data_outputs [get_ports {res_data[*] res_valid scan_out[*]}]
set_output_delay {*}$outside -max $port_share $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
