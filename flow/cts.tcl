# Clock tree

source [file join [file dirname [info script]] settings.tcl]

read_stage 3_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Build the trees
# The tree builder starts at the clock pads and follows the clocks through
# buffers, clock gates and the test inputs of the three clock muxes, so that
# clk_core is one tree over every register and SRAM of the chip, as in shift
# mode, and the branches behind the clock gates are balanced against the
# ungated registers and the SRAMs. Below each mux the pix_clk, ring_clk and
# valve_div trees are those branches, so each is balanced in func mode too.
# The tree is balanced without regard to the data paths (-no_timing): no sink
# is clocked early or late on purpose, and the skew that the builder aims at
# is cts_max_skew. The plan of the trees is in the specification (Clock trees).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -no_timing -max_skew $cts_max_skew

# Take out the trees of the clock pads that feed a mux alone
# The pix_clk and ring_clk pads each drive their clock mux and little else,
# and the builder hung three buffers in a row on each of those nets, 0.42 ns
# ahead of every pix_clk register (run R55). The pad drives the mux itself,
# and the repair of the clock nets below buffers a wire too long for its slew.
set pad_tree_buffers {}
foreach pad [[ord::get_db_block] getInsts] {
    if {![[$pad getMaster] isPad] || [$pad findITerm p2c] eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
        continue
    }
    set buffers {}
    set sinks 0
    set pending [list [[$pad findITerm p2c] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $cts_buffers && [string match clkbuf_* [$inst getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
    }
    if {[llength $buffers] > 0 && $sinks <= $pad_tree_sinks} {
        puts "clock tree: [llength $buffers] buffers taken out below [$pad getName], which feeds $sinks pins"
        lappend pad_tree_buffers {*}[lmap inst $buffers {get_cells [$inst getName]}]
    }
}
if {[llength $pad_tree_buffers] > 0} {
    remove_buffers $pad_tree_buffers
}

# Size up the root of each trunk
# The builder starts every tree at cts_root_buffer, which suits the 453 gated
# branches. The roots below the clk_core pad and the clock muxes drive the
# whole of their clock's tree, and with a sg13g2_buf_4 there clk_core reached
# 3.07 ns of insertion at the slow corner (run R55).
set trunk_roots 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $cts_buffers} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set source [$driver getInst]
    if {[[$source getMaster] isPad] || [regexp -- $clock_mux_cells [$source getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $cts_trunk_root_buffer]
        incr trunk_roots
    }
}
puts "clock tree: $trunk_roots trunk roots sized to $cts_trunk_root_buffer"

# Balance valve_div against clk_core in func mode, and clock the SRAMs early
source [file join $flow_dir clock_balance.tcl]
set_propagated_clock [all_clocks]
balance_valve_divider
balance_srams_early

# Order the scan chains by the tree
# Chain neighbours then share a leaf or a branch, so the scan data paths need
# little hold delay. This runs ahead of every timing repair.
source [file join $flow_dir scan_order.tcl]
order_scan_chains_by_tree

# Repeaters of the reset net, sized for their load
source [file join $flow_dir reset_repeaters.tcl]
rebuffer_reset u_pad_rst_n

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the tree only once it exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair the clock nets and the timing
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Give back the slack beyond the setup margin as smaller cells
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew > $reports_dir/4_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $reports_dir/4_cts_timing.rpt
report_worst_slack -min >> $reports_dir/4_cts_timing.rpt
report_tns >> $reports_dir/4_cts_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} >> $reports_dir/4_cts_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    >> $reports_dir/4_cts_timing.rpt
report_design_area

write_stage 4_1_cts
