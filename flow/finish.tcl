# Fillers, extraction and final views

source [file join [file dirname [info script]] settings.tcl]

read_stage 5_4_eco_shift
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Fill the rows
# Whatever fillers the routed database holds are taken out first, so the rows
# end with plain fill cells only. Decap cells are never used, because they break
# the kit's M1.b rule once routed.
remove_fillers
filler_placement $filler_cells
global_connect

# Count supply pins left open
set open_supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply_pins
        }
    }
}
puts "supply pins without a net: $open_supply_pins"
if {$open_supply_pins > 0} {
    error "$open_supply_pins supply pins have no net after global_connect"
}

# Check placement and routing with the fillers in
check_placement -report_file_name $reports_dir/6_placement.rpt
drt::check_drc -output_file $reports_dir/6_final_drc.rpt
if {[file size $reports_dir/6_final_drc.rpt] > 0} {
    error "the routed design breaks design rules, see $reports_dir/6_final_drc.rpt"
}

# Write the database before extraction, which drops the router's patches
write_stage 6_final

# Check antennas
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

# Write the netlist and constraints
write_verilog $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc
