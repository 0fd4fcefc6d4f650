# Scan shift mode

set scan_period 40.0

# Scan clock
# test_mode routes clk_core to every register through the clock muxes, so
# pix_clk, ring_clk and the divider carry no clock in this mode.
create_clock -name scan_clk -period $scan_period [get_ports clk_core]

# Clock margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Select the test clocks and resets
# The tester holds test_mode high and scan_en high while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Budgets count from the clock edge at the pins
# Every port is a pad, and the board sees the chip at its pins, so the
# budgets are set against the clock port itself and not against the clock
# arrival at the registers.

# Tester inputs and outputs
# The tester changes its inputs between 5 and 10 ns after the scan clock's edge
# at the pins, and strobes the outputs a quarter of a scan period from it.
# The inputs may not change earlier: in shift mode every domain is clocked from
# the clk_core pad through the clock muxes and its gated tree, about 5 ns late
# at the pixel port registers, and a hold margin of only 0.5 ns there would need
# delay cells on the pad nets that the pixel link's setup shares in func mode.
# valve_clk carries scan_clk itself in this mode and is strobed like the other
# outputs.
set tester_inputs [get_ports {pix_sol pix_valid pix_data[*] ring_in_frame ring_in_data}]
set tester_outputs [get_ports {valve_data[*] valve_clk valve_latch ring_out_frame ring_out_data fault}]
set outside [list -clock scan_clk]
set_input_delay {*}$outside -min 5.0 $tester_inputs
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
set_output_delay {*}$outside -max 10.0 $tester_outputs

# Asynchronous inputs
# rst_n clears every domain straight through the bypass in clk_rst, and is held
# inactive while the chains shift. ring_rst_n and sect_sync reach only
# synchronizers. Their delay is bounded by one scan period, and hold does not
# apply.
set async_inputs [get_ports {rst_n ring_rst_n sect_sync}]
set_max_delay -ignore_clock_latency $scan_period -from $async_inputs
set_false_path -hold -from $async_inputs
