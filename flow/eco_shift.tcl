# Shift-mode hold ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]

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

# Extract the routed wires as the sign-off does
proc extract_corners {label} {
    set def_file $::results_dir/5_4_eco_shift_$label.def
    set spef_file $::results_dir/5_4_eco_shift_$label.spef
    write_def $def_file
    exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file openroad -exit -no_splash -threads $::thread_count \
        $::flow_dir/extract.tcl > $::results_dir/5_4_eco_shift_${label}_extract.log 2>@1
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source_stream [open $spef_file]
        set text [read $source_stream]
        close $source_stream
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "$spef_file has no C_UNIT of 1 PF to scale"
        }
        set corner_stream [open $::results_dir/5_4_eco_shift_${label}_$corner.spef w]
        puts -nonewline $corner_stream $text
        close $corner_stream
        read_spef -corner $corner $::results_dir/5_4_eco_shift_${label}_$corner.spef
    }
}
extract_corners before
set hold_before [sta::worst_slack -min]
puts [format "eco shift before: hold %.3f ns" $hold_before]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    > $reports_dir/5_4_eco_shift_before.rpt

if {$hold_before < $hold_margin} {
    # Note the cells before the repair
    set block [ord::get_db_block]
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [[$inst getMaster] getName]
    }

    # Repair hold, then legalize the changed cells alone
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "eco shift: [llength $changed] cells added or resized"
    set changed_names {}
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Route the touched nets again
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco shift: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $reports_dir/5_4_eco_shift_congestion.rpt
    detailed_route -output_drc $reports_dir/5_4_eco_shift_drc.rpt -verbose 1
    filler_placement $filler_cells
    global_connect

    extract_corners after
    puts [format "eco shift after: hold %.3f ns" [sta::worst_slack -min]]
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        > $reports_dir/5_4_eco_shift_after.rpt
} else {
    puts "eco shift: no repair needed, the database is kept"
}

write_stage 5_4_eco_shift
