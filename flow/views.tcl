# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set view [setting_from_env VIEW slow]
file mkdir $views_dir

# Write the abstract
# Every layer in use is blocked over the die, so the chip's own wiring and grid
# are never routed over.
if {$view eq "abstract"} {
    read_lefs
    read_db $results_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/apurimac.lef
    puts "views: wrote $views_dir/apurimac.lef"
    exit
}

# Libraries of the corner
set corner_names {
    slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    typ  {1p20V_25C  1p2V_3p3V_25C   1p20V_25C}
    fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
if {![dict exists $corner_names $view]} {
    error "unknown view $view, expected abstract, slow, typ or fast"
}
lassign [dict get $corner_names $view] cell_corner io_corner sram_corner
read_liberty $platform_dir/lib/sg13g2_stdcell_${view}_${cell_corner}.lib
read_liberty $platform_dir/lib/sg13g2_io_${view}_${io_corner}.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_${view}_${sram_corner}.lib
}
read_db $results_dir/6_final.odb

# Read the constraints without the board drivers
# A driving cell on the clock ports would be counted into every arc of the
# model, so the lines that set one are left out of the copy.
set sdc_copy $views_dir/func_views.sdc
set source_stream [open $sdc_file]
set copy_stream [open $sdc_copy w]
foreach line [split [read $source_stream] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy_stream $line
    }
}
close $source_stream
close $copy_stream
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

# Write the timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name apurimac_$view $views_dir/apurimac_$view.lib
puts "views: wrote $views_dir/apurimac_$view.lib"
