# Shift-mode hold ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Time the shift mode alone
# The functional repairs of routing and of the timing ECO see the scan paths
# only under case analysis, so they may take away the hold buffers that the
# shift-mode repair after the tree put on them. This stage times the shift
# mode on the extracted wires and repairs its hold last, in a session of its
# own, because the two modes define clocks on the same port.
set sdc_file [setting_from_env SHIFT_SDC_FILE $project_dir/constraints/shift.sdc]
read_stage 5_3_eco
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

extract_corners 5_4_eco_shift before
set hold_before [sta::worst_slack -min]
puts [format "eco shift before: hold %.3f ns" $hold_before]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    > $reports_dir/5_4_eco_shift_before.rpt

if {$hold_before < $hold_margin} {
    # Repair hold, then legalize and route the changed cells alone
    set cells_before [cell_masters]
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    set changed [changed_cells $cells_before]
    puts "eco shift: [llength $changed] cells added or resized"
    legalize_changed $changed
    route_changed $changed 5_4_eco_shift "eco shift"

    extract_corners 5_4_eco_shift after
    puts [format "eco shift after: hold %.3f ns" [sta::worst_slack -min]]
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        > $reports_dir/5_4_eco_shift_after.rpt
} else {
    puts "eco shift: no repair needed, the database is kept"
}

write_stage 5_4_eco_shift
