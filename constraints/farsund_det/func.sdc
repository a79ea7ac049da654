# core clock
set core_period 889
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# scan_en is low in functional mode, so the scan inputs of the flops carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their arcs carry 10% in place of the 5% of the rest.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# transitions
# The SRAMs' Liberty tables (setup, hold, delay and power) reach 227 ps of input transition, and their Liberty
# gives an input pin no limit, which the timer then leaves unchecked. The timer takes a transition limit on a
# design, a port or a clock, not on a pin or on the instances of a cell, so the limit is the design's. It also
# holds the standard cells' inputs to 227 ps, under their own 320 ps, and the tiles' inputs.
set_max_transition 227 [current_design]

source /opt/signoff/sdc.tcl

# gram write port
set outside [at_mean_arrival core_clk]
set gram_inputs [get_ports {gram_valid gram_data[*] gram_addr[*] gram_last}]
set_input_delay {*}$outside -max 400 $gram_inputs
set_input_delay {*}$outside -min 0 $gram_inputs
set_output_delay {*}$outside -max 400 [get_ports gram_ready]
set_output_delay {*}$outside -min 0 [get_ports gram_ready]

# matched-filter input
set mf_inputs [get_ports {mf_valid mf_data[*] mf_beat[*] mf_tag[*] mf_block[*] mf_release}]
set_input_delay {*}$outside -max 356 $mf_inputs
set_input_delay {*}$outside -min 0 $mf_inputs
set_output_delay {*}$outside -max 356 [get_ports mf_ready]
set_output_delay {*}$outside -min 0 [get_ports mf_ready]

# detected-symbol output
set sym_outputs [get_ports {sym_valid sym_data[*] sym_beat[*] sym_tag[*]}]
set_input_delay {*}$outside -max 578 [get_ports sym_ready]
set_input_delay {*}$outside -min 0 [get_ports sym_ready]
set_output_delay {*}$outside -max 578 $sym_outputs
set_output_delay {*}$outside -min 0 $sym_outputs

# scan ports, on the core clock but for chain 95 of the ring domain
set ring_chain 95
set core_chains {}
for {set chain 0} {$chain < 96} {incr chain} {
    if {$chain != $ring_chain} { lappend core_chains $chain }
}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set scan_share [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $scan_share $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_share $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# ring ports
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_strobe_in ring_data_in[*]}]
set ring_outputs [get_ports {ring_strobe_out ring_data_out[*]}]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# scan chain of the ring domain
set ring_scan_input [get_ports [format {scan_in[%d]} $ring_chain]]
set ring_scan_output [get_ports [format {scan_out[%d]} $ring_chain]]
set ring_scan_share [expr {0.2 * $ring_period}]
set_input_delay {*}$ring_side -max $ring_scan_share $ring_scan_input
set_input_delay {*}$ring_side -min 0 $ring_scan_input
set_output_delay {*}$ring_side -max $ring_scan_share $ring_scan_output
set_output_delay {*}$ring_side -min 0 $ring_scan_output

# resets
# A zero input delay gives each reset pin an arrival, without which the layout's timer leaves its bound untimed.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The core reset is asynchronous at its pin and enters two-flop synchronizers, the core's and one in the ring node
# that tells a reset of the whole block, so only the wires to the first stages are bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset is asynchronous at its pin and enters a two-flop synchronizer, so only the wire to the first
# stage is bounded, to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# The weight fetch is the only crossing. Its request and acknowledge pass two-flop synchronizers, and the snapshot
# is held stable while the core samples it, so its wires are bounded to one core period, well inside the two
# synchronizer cycles that the handshake leaves.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The fetch request into the ring node is bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
