# Shared steps of the timing ECO stages

# Extract the routed wires as the sign-off does
# The open extractor leaves a bond-pad net to the pad's own capacitance, where
# this tool's extraction puts about 1.6 pF of wire on it and moves the reset
# paths by over 3 ns. The slow and fast corners scale the capacitance by 1.12
# and 0.88 through the SPEF unit, as the sign-off's RC corners do.
proc extract_corners {stage label} {
    set def_file $::results_dir/${stage}_$label.def
    set spef_file $::results_dir/${stage}_$label.spef
    write_def $def_file
    exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file openroad -exit -no_splash -threads $::thread_count \
        $::flow_dir/extract.tcl > $::results_dir/${stage}_${label}_extract.log 2>@1
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source_stream [open $spef_file]
        set text [read $source_stream]
        close $source_stream
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "$spef_file has no C_UNIT of 1 PF to scale"
        }
        set corner_stream [open $::results_dir/${stage}_${label}_$corner.spef w]
        puts -nonewline $corner_stream $text
        close $corner_stream
        read_spef -corner $corner $::results_dir/${stage}_${label}_$corner.spef
    }
}

# Note the master of every cell
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Find the cells added or resized since a note of the masters
proc changed_cells {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize the changed cells alone
# Every other placed cell is locked around the legalization, so that the rest
# of the routing stays as it is. A locked cell cannot be resized, so the lock
# comes after the repair.
proc legalize_changed {changed} {
    set changed_names {}
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Destroy the wires of every net on a changed cell, then route them again
proc route_changed {changed stage label} {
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
    puts "$label: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $::reports_dir/${stage}_congestion.rpt
    detailed_route -output_drc $::reports_dir/${stage}_drc.rpt -verbose 1
    filler_placement $::filler_cells
    global_connect
}
