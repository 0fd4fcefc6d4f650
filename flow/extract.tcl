# Extraction of a routed DEF with the open extractor

source [file join [file dirname [info script]] settings.tcl]

# Read the layout named by the caller
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
read_lefs
read_def $def_file

# Extract at the nominal corner with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: wrote $spef_file from $def_file"
