# Extraction and final views

source [file join [file dirname [info script]] settings.tcl]

read_stage 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Check the routed design
check_placement
check_antennas -report_file $reports_dir/6_antenna.rpt

# Extract and time the slow corner
# The timer takes the extracted values only once they are read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $reports_dir/6_final_timing.rpt
report_worst_slack -min >> $reports_dir/6_final_timing.rpt
report_tns >> $reports_dir/6_final_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} >> $reports_dir/6_final_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    >> $reports_dir/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_drv.rpt
report_clock_skew > $reports_dir/6_final_skew.rpt
report_design_area

write_verilog $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc
write_stage 6_final
