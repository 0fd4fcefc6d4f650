# Setup of a routed layout as the timing ECO reads it

# Read the layout that a sign-off run exported
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $flow_dir eco_common.tcl]
set layout_def [setting_from_env CORRELATION_DEF ""]
if {$layout_def eq "" || ![file exists $layout_def]} {
    error "setup correlation: no routed DEF at '$layout_def' (set CORRELATION_DEF)"
}
read_libraries
read_lefs
read_def $layout_def
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extract and scale each corner as the ECO does
extract_corners correlation flow
puts "setup correlation: worst setup [format %.4f [sta::worst_slack -max]] ns"

# Write every endpoint's setup slack at the slow corner
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
    -corner slow > $results_dir/correlation_setup_slow.txt
puts "setup correlation: endpoints written to $results_dir/correlation_setup_slow.txt"
