# core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# scan_en is held high through the whole shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# ports of the core domain, with every scan chain but 95
set outside [at_mean_arrival core_clk]
set ring_chain 95
set core_chains {}
for {set chain 0} {$chain < 96} {incr chain} {
    if {$chain != $ring_chain} { lappend core_chains $chain }
}
set core_inputs [get_ports [concat gram_valid {gram_data[*]} {gram_addr[*]} gram_last \
    mf_valid {mf_data[*]} {mf_beat[*]} {mf_tag[*]} {mf_block[*]} mf_release sym_ready \
    scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat gram_ready mf_ready sym_valid {sym_data[*]} {sym_beat[*]} {sym_tag[*]} \
    [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set core_share [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $core_share $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_share $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ports of the ring domain, with scan chain 95
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports [list ring_strobe_in {ring_data_in[*]} [format {scan_in[%d]} $ring_chain]]]
set ring_outputs [get_ports [list ring_strobe_out {ring_data_out[*]} [format {scan_out[%d]} $ring_chain]]]
set ring_share [expr {0.2 * $ring_period}]
set_input_delay {*}$ring_side -max $ring_share $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max $ring_share $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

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
# Chains never mix the clocks, and the weight fetch keeps its crossing and its bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The fetch request into the ring node is bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
