# Hold repair in shift mode

source [file join [file dirname [info script]] settings.tcl]

# Time the tree in shift mode
# In shift mode clk_core drives the pixel, ring and valve trees through the
# test clock muxes, so paths that cross domains in func mode become paths of
# one clock with a hold check between two trees. They are repaired here, in a
# session of their own, because the two modes define clocks on the same port.
set sdc_file [setting_from_env SHIFT_SDC_FILE $project_dir/constraints/shift.sdc]
read_stage 4_1_cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair hold
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -min > $reports_dir/4_cts_shift_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    >> $reports_dir/4_cts_shift_timing.rpt

write_stage 4_cts
