# Timing ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]

read_stage 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Extract the routed wires as the sign-off does
# The open extractor leaves a bond-pad net to the pad's own capacitance, where
# this tool's extraction puts about 1.6 pF of wire on it and moves the reset
# paths by over 3 ns. The slow and fast corners scale the capacitance by 1.12
# and 0.88 through the SPEF unit, as the sign-off's RC corners do.
proc extract_corners {label} {
    set def_file $::results_dir/5_3_eco_$label.def
    set spef_file $::results_dir/5_3_eco_$label.spef
    write_def $def_file
    exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file openroad -exit -no_splash -threads $::thread_count \
        $::flow_dir/extract.tcl > $::results_dir/5_3_eco_${label}_extract.log 2>@1
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source_stream [open $spef_file]
        set text [read $source_stream]
        close $source_stream
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "$spef_file has no C_UNIT of 1 PF to scale"
        }
        set corner_stream [open $::results_dir/5_3_eco_${label}_$corner.spef w]
        puts -nonewline $corner_stream $text
        close $corner_stream
        read_spef -corner $corner $::results_dir/5_3_eco_${label}_$corner.spef
    }
}

# Time the routed wires at both corners
extract_corners before

# Count the slew and capacitance misses inside the core
# The pad pins and ports face the board, whose loads lie outside the pad
# cells' Liberty limits by design, so they are left out of the count.
proc core_drv_misses {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set misses 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [lindex $line 0]
        if {[string first / $pin] < 0 || [string match u_pad_* $pin]} {
            continue
        }
        incr misses
    }
    close $stream
    return $misses
}

proc eco_figures {label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set drv [core_drv_misses $::reports_dir/5_3_eco_${label}_drv.rpt]
    puts [format "eco %s: setup %.3f ns, hold %.3f ns, slew and capacitance misses in the core %d" \
        $label $setup $hold $drv]
    return [list $setup $hold $drv]
}
lassign [eco_figures before] setup_before hold_before drv_before
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} > $reports_dir/5_3_eco_before.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    >> $reports_dir/5_3_eco_before.rpt

# Balance the clock arrival at the port registers
# The sign-off holds the registers on port paths of one clock within 0.5 ns of
# their mean arrival, and the tree had left one pixel port register 0.54 ns
# early on a leaf of its own. Each port register more than 0.25 ns ahead of
# its clock's mean gets clock buffers ahead of its clock pin.
proc clock_latency {pin} {
    with_output_to_variable text {
        report_checks -from $pin -path_delay max -format full
    }
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> delay]} {
        return ""
    }
    return $delay
}

proc port_register_groups {} {
    set block [ord::get_db_block]
    set groups {}
    foreach pad [$block getInsts] {
        if {![[$pad getMaster] isPad]} {
            continue
        }
        set pad_pin [expr {[$pad findITerm p2c] ne "NULL" ? [$pad findITerm p2c] : [$pad findITerm c2p]}]
        if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$pad_pin getNet] getITerms] {
            set inst [$iterm getInst]
            set clock_pin [$inst findITerm CLK]
            if {$inst eq $pad || ![[$inst getMaster] isSequential] || $clock_pin eq "NULL"
                    || [$clock_pin getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {D Q}} {
                continue
            }
            dict set groups [[$clock_pin getNet] getName] [$inst getName] 1
        }
    }
    return $groups
}

set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set balance_buffers 0
dict for {clock_net members} [port_register_groups] {
    set latencies {}
    foreach name [dict keys $members] {
        set latency [clock_latency [get_pins -of_objects [get_cells $name] -filter "name == CLK"]]
        if {$latency ne ""} {
            dict set latencies $name $latency
        }
    }
    if {[dict size $latencies] < 2} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    dict for {name latency} $latencies {
        set early [expr {$mean - $latency}]
        if {$early <= 0.25} {
            continue
        }
        set count [expr {int(ceil(($early - 0.1) / 0.12))}]
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        for {set index 0} {$index < $count} {incr index} {
            set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location \
                -buffer_name port_skew_buffer -net_name port_skew_net
            incr balance_buffers
        }
        puts [format "eco: %s arrives %.3f ns ahead of the mean %.3f ns of its port registers, %d clock buffers" \
            $name $early $mean $count]
    }
}
puts "eco: $balance_buffers clock buffers ahead of port registers"

# Repair what is short, in up to three rounds
# The margins are the flow's own, so that the sign-off extraction, which is
# not this one, still finds the paths met. Each round routes its changes and
# extracts again, since the new wires move the slack that the next round sees.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_short [expr {$setup_before < $setup_margin}]
    set hold_short [expr {$hold_before < $hold_margin}]
    if {!$setup_short && !$hold_short && $drv_before == 0 && ($round > 1 || $balance_buffers == 0)} {
        puts "eco: round $round: nothing short, the routed database is kept"
        break
    }
    set setup_start $setup_before

    # Note the cells before the repair, the port balance's buffers counting into the first round
    if {$round > 1} {
        set cells_before {}
        foreach inst [$block getInsts] {
            dict set cells_before [$inst getName] [[$inst getMaster] getName]
        }
    }

    # Repair on the extracted wires
    remove_fillers
    global_route -start_incremental
    if {$drv_before > 0} {
        repair_design -max_wire_length $repeater_spacing
    }
    if {$setup_short} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin

    # Find the cells that the repair added or resized
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells added or resized"

    # Legalize the changed cells alone
    # Every other placed cell is locked around the legalization, so that the
    # rest of the routing stays as it is. A locked cell cannot be resized, so
    # the lock comes after the repair.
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

    # Destroy the wires of every net on a changed cell, then route them again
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
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $reports_dir/5_3_eco_congestion.rpt
    detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -verbose 1
    filler_placement $filler_cells
    global_connect

    # Time the result
    extract_corners round$round
    lassign [eco_figures round$round] setup_before hold_before drv_before
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} > $reports_dir/5_3_eco_round$round.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        >> $reports_dir/5_3_eco_round$round.rpt
    if {$setup_before <= $setup_start && !$hold_short && $drv_before == 0} {
        puts "eco: round $round gained no setup slack, no further round"
        break
    }
}

write_stage 5_3_eco
