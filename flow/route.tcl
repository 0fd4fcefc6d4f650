# Routing

source [file join [file dirname [info script]] settings.tcl]

read_stage 4_cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Keep the wide words on the layer that the bus plan keeps for them
# The outline and queue words run along their channels on Metal5, which the
# plan keeps for them because it is the layer that crosses the SRAM strips,
# and turn on Metal4; their pins on Metal2 are reached from there. Left free,
# the router put more of the queue write-back word on Metal3 than on Metal5.
set strip_nets {}
foreach net [[ord::get_db_block] getNets] {
    regsub -all {\\} [$net getName] "" plain_name
    foreach pattern $strip_word_nets {
        if {[regexp -- $pattern $plain_name]} {
            lappend strip_nets [$net getName]
            break
        }
    }
}
if {[llength $strip_nets] == 0} {
    error "no net matches strip_word_nets"
}
set_net_routing -layers $strip_word_layers [get_nets $strip_nets]
puts "routing: [llength $strip_nets] nets of the wide words kept on $strip_word_layers"

# Route globally
# The router writes a congestion report only where tracks overflow, so stale
# reports go first.
file delete -force $reports_dir/5_1_congestion.rpt $reports_dir/5_1_congestion_repaired.rpt
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -congestion_iterations $global_route_rounds -allow_congestion -verbose
write_guides $results_dir/5_1_grt.guide
write_stage 5_1_grt

# Repair setup on the global routes, where short of the margin
# Hold and the design rules are left to the repairs on the extracted wires.
# Here the hold repair put in 557 buffers for 14 short endpoints (run L3),
# and the design repair 783 buffers for 4 nets over the slew limit and 126
# over the repeater spacing (run B1), which the ECO breaks once routed. The
# setup repair judges by wires taken a little worse than the estimate, and in
# R62 it sized 1,707 cells, 1,260 of them up, with the estimate already at
# +0.349 ns; it runs only while the estimate is short.
estimate_parasitics -global_routing
set_max_transition $repair_max_slew [current_design]
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}

# Share the ties of the SRAMs' constant inputs
# Repair gives every tied SRAM input a tie cell of its own, about 1,950 of
# them, most on the BIST and mask pins. Neighbouring pins of one SRAM that
# are tied to the same value share one tie, up to the fanout limit and
# within sram_tie_span_um of the first; no repair of the design follows that
# would split them again. A span of 60 um takes out 149 ties more than one
# of 30 um.
set sram_tie_span_um 60.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tied_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match RM_IHPSG13_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    dict lappend tied_pins "[[[lindex $loads 0] getInst] getName] $master" [list $x $inst [lindex $loads 0]]
}
set shared 0
dict for {key pins} $tied_pins {
    set keeper_x ""
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x inst load
        if {$keeper_x ne "" && $keeper_loads < $max_fanout && $x - $keeper_x <= $sram_tie_span_um * $dbu} {
            set old_net [$load getNet]
            $load disconnect
            $load connect $keeper_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            incr keeper_loads
            incr shared
        } else {
            set keeper_x $x
            set keeper_net [$load getNet]
            set keeper_loads 1
        }
    }
}
puts "routing: $shared tie cells of SRAM inputs taken out, their pins share a neighbour's tie"
detailed_placement

# Route the repaired placement globally again, in full: an incremental route
# of the repaired nets left 2 tracks over capacity in the centre of CL (run
# P10), and a full route of the same placement left none.
# Drop the markers of the first global route
# The router leaves them in place when the new route stores none, and the
# report of the new route then lists overflow that it no longer has.
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL" && $old_markers ne ""} {
    odb::dbMarkerCategory_destroy $old_markers
}
global_route -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt -congestion_iterations $global_route_rounds -allow_congestion -verbose
repair_antennas

# Record the overflow that detailed routing starts from
set overflow_tracks 0
set overflow_edges 0
set congestion_file $reports_dir/5_1_congestion_repaired.rpt
if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow_tracks $tracks
            incr overflow_edges
        }
    }
    close $stream
}
set stream [open $reports_dir/5_1_overflow.rpt w]
puts $stream "overflow before detailed routing: $overflow_tracks tracks on $overflow_edges gcell edges"
close $stream
puts "routing: overflow before detailed routing: $overflow_tracks tracks on $overflow_edges gcell edges"

# Report the global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $reports_dir/5_1_grt_timing.rpt
report_worst_slack -min >> $reports_dir/5_1_grt_timing.rpt
report_tns >> $reports_dir/5_1_grt_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} >> $reports_dir/5_1_grt_timing.rpt
write_stage 5_2_grt_repaired

# Route in detail
detailed_route -output_drc $reports_dir/5_route_drc.rpt -verbose 1

# Repair timing on extracted wires
# The estimates leave out the bond pads' own capacitance, which adds about
# 2 ns at each input port against the board driver. The paths from rst_n miss
# by about 1 ns once extracted, so they are repaired here and routed again.
# Each corner reads the extraction scaled as the sign-off's RC corner is: the
# nominal extraction at both corners read hold up to 0.041 ns better than the
# sign-off at the fast corner (R33), which the hold margin does not cover.
source [file join $flow_dir eco_common.tcl]
extract_corners 5_route unrepaired
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -setup_margin $extracted_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports_dir/5_route_drc.rpt -verbose 1

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

write_stage 5_route
