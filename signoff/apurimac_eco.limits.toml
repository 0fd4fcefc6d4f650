# Apurimac-EJS ejector scheduler chip, functional ECO on the released layout: the same limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.998
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "valve_div"
modes = ["func"]
period_ns = 27.992
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "valve_clk"
modes = ["func"]
period_ns = 27.992
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# Board drivers
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Pixel link
[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_sol"]
modes = ["func"]
input_ns = [0.5, 4.5]

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 28.0]

# Valve link
[[timing.port]]
name = ["valve_data*", "valve_latch"]
modes = ["func"]
output_ns = [3.0, -3.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "valve_clk"
modes = ["func"]
load_ff = 10000

# Throughput and latency
[[goal]]
figure = "bench_line_cycles"
max = 519

[[goal]]
figure = "bench_close_to_window_cycles"
max = 43

[[goal]]
figure = "bench_queue_rmw_cycles"
max = 5

# Outline at RTL freeze: the L-shaped core at 47% utilization in its pad ring
# Derived from the second freeze: 2,151,172 um2 of cells and SRAMs at global
# placement over 47% of an L that is 8/9 of a core of about 2,269 um a side,
# in a die about 2,934 um a side.
[[goal]]
figure = "die_area_um2"
max = 8650000
