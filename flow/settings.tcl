# Place-and-route settings

# Paths
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set netlist_file [setting_from_env NETLIST $project_dir/build/synth/apurimac.v]
set sdc_file [setting_from_env SDC_FILE $project_dir/constraints/func.sdc]
set results_dir [setting_from_env PNR_RESULTS $project_dir/build/pnr]
set thread_count 4

# Libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set io_lef $platform_dir/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Floorplan: die and core
# The core is derived from the second RTL freeze: its cells at global
# placement (1,278,624 um2 in run R18) and the SRAMs (872,548 um2) at 47% of
# an L that is 8/9 of the core box give a box of about 2,269 um a side. The
# pad ring keeps the clearances of the outline before it: the bond pads stand
# 25 um inside the seal ring (its inner edge lies 36.4 um from the die edge;
# the kit's recommended pad-to-seal space, Pad.dR, is 25 um), and the core
# ring (16.5 um from the core edge) keeps 3.5 um from the I/O cells. The width
# grown over the first outline goes to the spine, whose buses and units were
# the most crowded; the height goes to the channels. The pad ring takes seal
# ring, bond pad and I/O cell depth from each die edge, and the core ring sits
# in the gap between the pad cells and the core.
set core_width 2269.44
set core_height 2268.00
set sealring_offset 62.0
set bondpad_size 70.0
set io_cell_depth 180.0
set io_to_core 20.0
set pad_ring_depth [expr {$sealring_offset + $bondpad_size + $io_cell_depth}]
set core_origin [expr {$pad_ring_depth + $io_to_core}]

# Floorplan: notch kept empty for the valve-current monitor (core coordinates)
set notch_left [expr {$core_width * 2.0 / 3.0}]
set notch_top [expr {$core_height / 3.0}]

# Floorplan: macros
# West column and spine widths set the left and right macro columns. The T2
# and T3 rows stand back to back, as do T4 and the stats RAM below it.
set macro_halo 20.0
set west_column_width 535.68
set spine_width 124.16
set back_to_back_gap 10.0

# Each macro: regular expression on the flat instance name, slot and
# orientation. Slots are resolved in floorplan.tcl from the LEF sizes. The
# outline RAMs come from a generate loop, so either naming is taken, with the
# brackets escaped or not.
set macro_slots {
    {\.u_queue_ram1\.}                                          T1_left    N
    {\.u_queue_ram0\.}                                          T1_right   N
    {\.u_queue_ram2\.}                                          T2_right   FS
    {\.(u_outline_ram0|g_outline\\?\[0\\?\]\.u_outline_ram)\.}  T3_left    N
    {\.(u_outline_ram1|g_outline\\?\[1\\?\]\.u_outline_ram)\.}  T3_right   N
    {\.(u_outline_ram2|g_outline\\?\[2\\?\]\.u_outline_ram)\.}  T4_left    FS
    {\.(u_outline_ram3|g_outline\\?\[3\\?\]\.u_outline_ram)\.}  T4_right   FS
    {\.u_stats_ram\.}                                           T5_left    N
    {\.u_run_ram0\.}                                            B1_first   FS
    {\.u_run_ram1\.}                                            B1_second  FS
    {\.u_parent_ram\.}                                          W_bottom   FS
}

# Floorplan: pads
# Ports by bit name and supply pads by kind. Left and right run top to bottom,
# top and bottom left to right. On the right side the signal pads stay above
# the notch and the supply pads beside it.
set pads_left {
    pix_sol pix_valid pix_data[7] pix_data[6] pix_data[5] pix_data[4] pix_clk
    pix_data[3] pix_data[2] pix_data[1] pix_data[0] vdd vss iovdd iovss
}
set pads_right_above_notch {
    valve_data[7] valve_data[6] valve_data[5] valve_data[4] valve_clk valve_latch
    valve_data[3] valve_data[2] valve_data[1] valve_data[0]
}
set pads_right_beside_notch {vdd vss iovdd iovss}
set pads_top {
    vdd vss ring_clk ring_rst_n ring_in_frame ring_in_data ring_out_frame
    ring_out_data iovdd iovss vdd vss
}
set pads_bottom {
    vdd vss clk_core rst_n test_mode scan_en sect_sync fault iovdd iovss vdd vss
}
set supply_pad_masters {
    vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}
set io_filler_masters {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200
}

# Floorplan: routing
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Scan
set scan_flop_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 4
set scan_in_ports {pix_data[0] pix_data[1] pix_data[2] pix_data[3]}
set scan_out_ports {valve_data[0] valve_data[1] valve_data[2] valve_data[3]}
set scan_enable_port scan_en
set scan_select_port test_mode
set scan_out_mux sg13g2_mux2_1
set lockup_latch sg13g2_dllrq_1
set tie_high_cell {sg13g2_tiehi L_HI}
set synchronizer_first_stage *stage1_q*
# Shift mode runs every domain on clk_core, but through its own clock mux, so
# the chains are grouped by the source that clocks each flop: a clock port or
# a clock mux instance. A chain passes the domains in this order.
set scan_domains {
    pix_clk   *u_pix_clk_mux*
    ring_clk  *u_ring_clk_mux*
    clk_core  clk_core
    valve_div *u_valve_clk_mux*
}
set scan_column_width 40.0
# Once the clock tree stands, the chains take its leaves in columns this wide
set scan_leaf_column_width 100.0

# Power grid
set grid_strap_width 2.2
set grid_strap_pitch 75.6
set grid_strap_offset 13.6
set ring_width 5.0
set ring_spacing 2.0
set ring_core_offset 4.5
set followpin_width 0.44
# Metal5 straps over every SRAM: three pairs, placed so that power crosses
# both the VDD! (periphery) and VDDARRAY! (array) pins in N and in FS.
set sram_strap_width 3.0
set sram_strap_pitch 39.0
set sram_strap_offset 10.0

# Placement
set place_density 0.60
set max_fanout 8
# Planned regions that the placement holds, by the bus plan (Planned regions):
# a name, the patterns of the unit's named cells, and the box in die
# coordinates (x0 y0 x1 y1). The pixel front end spans the west column and is
# centred on the pixel port registers (y 1,789.90). Its height holds the
# FIFO's cells at the placement density: 150,811 um2 named and 29,074 um2 of
# unnamed logic at global placement in R27, 179,885 / 0.60 / 535.68 = 559.7 um.
set placement_regions {
    pixel_front_end {{^u_core\.u_pix_rx\.}} {332.16 1510.05 867.84 2069.75}
}
# Nets whose fanout tree the placement builds again by halving, by name with
# backslashes taken out, and how each buffer above the leaves splits its
# sinks: in two halves for the pixel data word, and into as many groups as
# the fanout limit allows (full) for the index value. The index value's 255
# last-run registers fill CL's east half, and the trees of the design repair
# and the setup repair wandered across it: in R58 the longest bit ran
# 1,670.6 um through 59 repeaters to a register 1,240 um from its driver.
set fanout_tree_nets {
    {^u_core\.u_pix_rx\.data_q\[\d+\]$}          halves
    {^u_core\.u_run_labeler\.index_value\[\d+\]$} full
}
# Station registers that stand at the centre of the box of the cells that
# read them, by output net with backslashes taken out: the queue word's
# c_word, which the bus plan puts at the coalesce step by the spine. The
# placer drew the registers of u_queue_ram0's half towards that RAM's
# write-back pins, up to 250 um east of the logic that reads them, and the
# word ran 1,490.7 um against 1,366 in R58.
set reader_centred_registers {{^u_core\.u_win_queue\.c_word\[\d+\]$}}
# Boxes whose placement density is capped, in percent: the west column beside
# rows T5 and T4, where every route between CL and the column's north half
# passes the SRAMs' west edge (runs P6, P8).
set density_limits {
    {780.0 900.0 867.84 1250.0 40}
}

# Clock tree
# The libraries' fanout limit of 8 binds the tree's leaves as well. Leaves of
# sg13g2_buf_2 and roots of sg13g2_buf_4 drive the clusters and the 453 gated
# branches: with sg13g2_buf_4 leaves and sg13g2_buf_16 roots the tree's own
# power on the workload was 2.4 mW higher and its area 8,600 um2 larger on
# the placement of R33 (specification, Clock trees). Clusters of 100 um
# overflowed global routing between the west column and CL (runs R38, R51),
# and clusters of 80 um left 8,600 um2 more cells than 90 um (R52, R53).
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_4
set cts_leaf_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 90
set cts_max_skew 0.3
# The roots of the trunks below the clk_core pad and the clock muxes, and
# the largest count of pins below a clock pad that gets no tree of its own.
set cts_trunk_root_buffer sg13g2_buf_16
set clock_mux_cells {^u_clk_rst\.u_(pix|ring|valve)_clk_mux\.u_cell$}
set pad_tree_sinks 2
# Hold margin of every repair, derived in the specification (Timing margins)
# from the routed layout of R33: the flow's extraction read hold at most
# 0.005 ns better than the sign-off's at the fast corner in both modes.
set hold_margin 0.01
# Repair setup 0.25 ns short of the period on estimates, and 0.05 ns short on
# the extracted wires, derived in the specification (Timing margins): on the
# routed layout of R61 the flow's extraction read every endpoint within 0.6 ns
# of the sign-off's setup slack within 0.006 ns of it.
set setup_margin 0.25
set extracted_setup_margin 0.05
# Keep every signal net's slew under 1 ns while repairing: the paths that
# sign-off found short ran through weak gates at 0.8 to 1.35 ns of slew, which
# the flow's repair left in place.
set repair_max_slew 1.0
# Break every wire longer than the bus plan's repeater spacing.
set repeater_spacing 800.0

# Routing
# Nets of the outline and queue words past the SRAMs' read registers, by
# the bus plan's patterns with backslashes taken out of the names.
set strip_word_nets {
    {^u_core\.u_obj_accum\.g_outline\[\d+\]\.u_outline_ram\.rdata\[}
    {^u_core\.u_obj_accum\.close_outline\[}
    {^u_core\.u_win_queue\.u_queue_ram\d\.rdata\[}
    {^u_core\.u_win_queue\.c_word\[}
    {^u_core\.u_win_queue\.wb_word\[}
}
set strip_word_layers Metal4-Metal5
# Reserve only part of each layer for detailed routing's own needs. On this
# outline a reserve of 0.65, 0.5 and 0.15 left 38 tracks over capacity (62
# after repair), all of them in the centre of CL and at the spine's south
# mouth, while the router's own estimate of the tightest area stayed at 106%
# of what detailed routing can fill with any reserve. 0.4, 0.25 and 0.1 route
# with no overflow before and after repair.
set global_route_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.1}
# Rounds of the global router against overflow. Left to end early, it
# stopped after 18 rounds with 1 track still over, at the corner of row T3
# and the west column, while the overflow was still falling (run R30).
set global_route_rounds 50
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read libraries, LEFs and a stage's database
# Timing repair sees the slow and the fast corner, so that hold is repaired
# where it is tightest; the fast SRAM views are the kit's -55 C ones.
proc read_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::io_lef
    read_lef $::bondpad_lef
    foreach master $::sram_masters {
        read_lef $::sram_dir/lef/$master.lef
    }
}

proc read_stage {stage} {
    read_libraries
    read_db $::results_dir/$stage.odb
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
}

proc write_stage {stage} {
    file mkdir $::results_dir
    write_db $::results_dir/$stage.odb
    write_def $::results_dir/$stage.def
    puts "stage $stage written to $::results_dir"
}

proc write_stage_netlist {stage} {
    write_verilog $::results_dir/$stage.v
}

set_thread_count $thread_count
