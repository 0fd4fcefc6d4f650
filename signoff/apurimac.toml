include = "signoff/apurimac.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/apurimac.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Corners with the pad library
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, the four chains and their output muxes are added by the layout flow after synthesis"

# Board loads of the outputs that the lock leaves open
# The plan takes 10 pF on every output, the same board assumption as the valve link.
[[timing.port]]
name = ["fault", "ring_out_*"]
modes = ["func"]
load_ff = 10000

# Tester budgets in shift
# The specification sets none for the scan chains, so the tester gets a quarter
# of the 40 ns shift period on each side.
[[timing.port]]
name = ["pix_sol", "pix_valid", "pix_data*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.5, 10.0]

[[timing.port]]
name = ["valve_*", "ring_out_*", "fault"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# Layout decks
# The extra rules are left out as a release of this size leaves them out; the
# main rules and the density rules run in full.
[decks]
extra_rules = false

# Output pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_valve_*/pad", "u_pad_ring_out_*/pad", "u_pad_fault/pad"]
reason = "the board's 10 pF lies above the output pad's Liberty limits (2.1 pF, 1.2 ns), which sit below any board load, but inside its delay tables, which reach 15 pF"
