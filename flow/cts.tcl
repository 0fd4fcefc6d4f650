# Clock tree

source [file join [file dirname [info script]] settings.tcl]

read_stage 3_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Find the roots of the trees
# Every clock pin is traced back through buffers, inverters and clock gates
# to the pad or clock mux that drives it. Each mux output gets a tree of its
# own, because the tree builder would otherwise run clk_core through the muxes
# into one tree with the three other domains. Clock gate outputs are listed
# too, so that their registers get a tree. Clock pins tied off, such as the
# SRAMs' BIST clocks, are left out.
proc clock_tree_nets {} {
    set roots {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
                set driver NULL
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver $candidate
                    }
                }
                if {$driver eq "NULL"} {
                    break
                }
                set source [$driver getInst]
                set name [[$source getMaster] getName]
                if {[string match sg13g2_tie* $name]} {
                    break
                }
                if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
                    set net [[$source findITerm A] getNet]
                    continue
                }
                if {$name eq "sg13g2_slgcp_1"} {
                    dict set roots [$net getName] 1
                    set net [[$source findITerm CLK] getNet]
                    continue
                }
                dict set roots [$net getName] 1
                break
            }
        }
    }
    return [dict keys $roots]
}
set tree_nets [clock_tree_nets]
puts "clock tree roots: [llength $tree_nets] $tree_nets"

# Build the trees
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels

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
