# Functional mode

set core_period 6.998

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Pixel link clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# Register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Valve clock, divided from clk_core and forwarded
# valve_div is defined on the clock mux after the divider register, because a
# generated clock on the register's own output stops the tree builder.
set valve_root [get_pins u_clk_rst.u_valve_clk_mux.u_cell/X]
create_generated_clock -name valve_div -source [get_ports clk_core] -divide_by 4 $valve_root
create_generated_clock -name valve_clk -source $valve_root -master_clock valve_div -divide_by 1 [get_ports valve_clk]

# Clock margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Select the functional clocks and resets
# test_mode is tied low on the board in operation. It selects pix_clk, ring_clk
# and the divider on the three clock muxes and the synchronized resets in clk_rst.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable off
# The board keeps scan_en low outside shift, so every scan flop takes its
# functional data input.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the clock edge at the pins
# Every port is a pad, and the board sees the chip at its pins, so the
# budgets are set against the clock port itself and not against the clock
# arrival at the registers.

# Pixel link
set pixel_inputs [get_ports {pix_sol pix_valid pix_data[*]}]
set outside [list -clock pix_clk]
set_input_delay {*}$outside -min 0.5 $pixel_inputs
set_input_delay {*}$outside -max 4.5 $pixel_inputs

# Register ring
set ring_inputs [get_ports {ring_in_frame ring_in_data}]
set ring_outputs [get_ports {ring_out_frame ring_out_data}]
set outside [list -clock ring_clk]
set_input_delay {*}$outside -min 2.0 $ring_inputs
set_input_delay {*}$outside -max 16.0 $ring_inputs
set_output_delay {*}$outside -min 0.0 $ring_outputs
set_output_delay {*}$outside -max 28.0 $ring_outputs

# Valve link
# The lanes and the latch change on the rising edge of valve_div, which also
# leaves as valve_clk. Setup and hold are therefore both checked against that
# same edge at the pins (multicycle 0 and -1), within 3 ns either way. The
# testbench proves the edge relation behind this exception: in every run it
# asserts that lanes and latch change only in the time step of a rising
# valve_clk edge and are stable at every falling edge.
set valve_outputs [get_ports {valve_data[*] valve_latch}]
set_output_delay -clock valve_clk -min 3.0 $valve_outputs
set_output_delay -clock valve_clk -max -3.0 $valve_outputs
set_multicycle_path -setup 0 -to $valve_outputs
set_multicycle_path -hold -1 -to $valve_outputs

# Asynchronous inputs
# rst_n and ring_rst_n assert the domain resets at once and are released
# through the reset synchronizers in clk_rst, and sect_sync enters its
# two-stage synchronizer in valve_scan. Their delay is bounded by one core
# period instead of being timed against a clock, and hold does not apply.
set async_inputs [get_ports {rst_n ring_rst_n sect_sync}]
set_max_delay -ignore_clock_latency $core_period -from $async_inputs
set_false_path -hold -from $async_inputs

# Fault output
# fault is a level that the board reads without a clock. Its path from the
# clk_core register to the pin is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -to [get_ports fault]
set_false_path -hold -to [get_ports fault]

# Pixel and core domains
# The clocks are asynchronous, so every path between them is a crossing: the
# Gray pointers of the pixel FIFO into their synchronizers, the FIFO words read
# behind the synchronized write pointer, and the pixel reset bit into the
# pix_clk reset synchronizer. Each is bounded by the shorter period, which keeps
# the skew between pointer bits under one read cycle, and hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pix_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pix_clk]

# Ring and core domains
# The request and acknowledge of the ring handshake pass through sync_2ff each
# way, and address, data and write are held stable while they cross. Bounded as
# above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
