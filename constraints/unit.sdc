# Single unit for counting

set core_period 6.998

# Clocks at the chip's periods
# A unit names its core clock clk, or clk_core in clk_rst. valve_div is the
# core clock divided by four.
set unit_clocks [list clk $core_period clk_core $core_period pix_clk 10.0 ring_clk 40.0 \
    valve_div [expr {4 * $core_period}]]
set clock_ports {}
foreach {port period} $unit_clocks {
    if {[llength [get_ports -quiet $port]] > 0} {
        create_clock -name $port -period $period [get_ports $port]
        lappend clock_ports $port
    }
}

# Clock margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound the asynchronous crossings as the chip does
foreach slow {pix_clk ring_clk} {
    if {$slow ni $clock_ports} continue
    foreach core {clk clk_core} {
        if {$core ni $clock_ports} continue
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $slow] -to [get_clocks $core]
        set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core] -to [get_clocks $slow]
        set_false_path -hold -from [get_clocks $slow] -to [get_clocks $core]
        set_false_path -hold -from [get_clocks $core] -to [get_clocks $slow]
    }
}

# Ports against the core clock
# The neighbouring units are not present, so each port gets the whole period
# from or to a register of the core clock.
set core_clock [lindex $clock_ports 0]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_input_delay -clock $core_clock 0.0 $data_inputs
set_output_delay -clock $core_clock 0.0 [all_outputs]
