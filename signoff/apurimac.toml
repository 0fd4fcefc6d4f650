include = "signoff/apurimac.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/apurimac.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Cell, pad and bond-pad views of the layout
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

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
# The specification sets none for the scan chains. The tester changes its
# inputs between 5 and 10 ns after the scan clock's edge and strobes the outputs
# within a quarter of the 40 ns shift period; constraints/shift.sdc gives why the
# inputs may not change earlier.
[[timing.port]]
name = ["pix_sol", "pix_valid", "pix_data*", "ring_in_*"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["valve_*", "ring_out_*", "fault"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# Output pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_valve_*/pad", "u_pad_ring_out_*/pad", "u_pad_fault/pad"]
reason = "the board's 10 pF lies above the output pad's Liberty limits (2.1 pF, 1.2 ns), which sit below any board load, but inside its delay tables, which reach 15 pF"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset asserts every domain at once and is released through one two-stage synchronizer per domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the test muxes take every domain's reset straight from the pad, past the synchronizers, and the tester holds it high while shifting"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pad resets the ring domain alone, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.pix_reset_bit"]
modes = ["func"]
reason = "CONTROL.pix_reset asserts the pixel domain's reset and is released through the pixel-clock synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["sect_sync"]
reason = "the sorter's line strobe, an outside pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_rx.read_gray", "u_core.u_pix_rx.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.access_req", "u_core.u_ring_if.access_ack"]
reason = "four-phase request and acknowledge between the ring and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_rx.entry"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.send_shift"]
reason = "address, data and direction of an access, held while the request is up and taken behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.read_data_hold"]
reason = "read data, held while the acknowledge is up and taken behind its synchronizer"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands wherever a scan chain passes from one clock tree to another, and is open only while its launching clock is low"

# Power and area of the routed layout
# Workload power at the typical corner and the standard cells' area, each at
# most about 5% under release 1.3's (57.39 mW and 1,391,204 um2, run R33).
[[goal]]
figure = "power_mw"
max = 54.5

[[goal]]
figure = "cell_area_um2"
max = 1320000
