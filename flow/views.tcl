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

# Write the netlists
# The logical netlist leaves out the cells that carry no signal: row fill,
# taps, decap and the pad ring's fillers. Corners, bond pads and antenna
# diodes stay, since the pad ring and LVS need them.
if {$view eq "netlist"} {
    read_lefs
    read_db $results_dir/6_final.odb
    write_verilog $views_dir/apurimac_physical.v
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^sg13g2_(fill_|decap_|tap|Filler)} [$master getName]]} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_masters $views_dir/apurimac.v
    puts "views: wrote $views_dir/apurimac_physical.v and $views_dir/apurimac.v without [join $physical_masters {, }]"
    exit
}

# Extract the parasitics
# The open extractor runs here with the kit's rules, as the sign-off's does.
# The flow's own extraction puts 1.62 pF of wire on each bond-pad net, which
# the open extractor leaves to the pad's pin capacitance (0.22 pF), and that
# moved the reset paths by 3.4 ns against the sign-off's timing. The open tool
# reads the routed DEF, since the flow's database is of a newer revision than
# it takes.
if {$view eq "parasitics"} {
    read_lefs
    read_def $results_dir/6_final.def
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/apurimac_nominal.spef
    puts "views: wrote $views_dir/apurimac_nominal.spef"
    exit
}

# Libraries of the corner
source $flow_dir/corners.tcl
foreach library [corner_libraries $view] {
    read_liberty $library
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
read_spef $views_dir/apurimac_$view.spef

# Write the timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name apurimac_$view $views_dir/apurimac_$view.lib
puts "views: wrote $views_dir/apurimac_$view.lib"
