# Timing ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_stage 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Time the routed wires at both corners
extract_corners 5_3_eco before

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
# The sign-off holds the registers on port paths within 0.5 ns of the mean
# arrival of all the registers of their clock. The port registers stand
# beside their pads, near the root of the tree, and reached pix_clk 0.54 ns
# ahead of that mean at the slow corner. Registers ahead by more than half
# their allowance (3% of the period, at least 0.5 ns) get a chain of clock
# buffers, one chain for those on one clock net.
set signoff_sdc_helper [setting_from_env SIGNOFF_SDC_HELPER /opt/signoff/sdc.tcl]
source $signoff_sdc_helper

# Take a clock pin's arrival at the slow corner midway between early and late,
# as the mean is taken
proc clock_latency {clock pin} {
    with_output_to_variable text {
        report_arrival -scene slow -digits 6 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Follow a pad's net through buffers, inverters and hold cells to its registers
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
          || [string match sg13g2_dlygate* $master]}
}

proc pad_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            continue
        }
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D Q}} {
            lappend found $inst
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach other [$inst getITerms] {
                if {$other ne $iterm && [$other isOutputSignal] == [$iterm isInputSignal] && [$other getNet] ne "NULL"
                        && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    lappend found {*}[pad_registers [$other getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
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
        foreach inst [pad_registers [$pad_pin getNet] 8] {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                continue
            }
            set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
            dict set groups $clock [[$clock_pin getNet] getName] [$inst getName] 1
        }
    }
    return $groups
}

set block [ord::get_db_block]
set cells_before [cell_masters]
set balance_buffers 0
dict for {clock nets} [port_register_groups] {
    set mean [mean_clock_arrival $clock slow]
    set allowed [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    puts [format "eco: %s mean arrival %.3f ns at the slow corner, port registers allowed %.3f ns off" \
        $clock $mean $allowed]
    dict for {clock_net members} $nets {
        set early_pins {}
        set early_sum 0.0
        foreach name [dict keys $members] {
            set pin [get_pins $name/CLK]
            set latency [clock_latency $clock $pin]
            if {$latency eq ""} {
                error "eco: no $clock arrival at the slow corner on [get_full_name $pin]"
            }
            set early [expr {$mean - $latency}]
            puts [format "eco: %s arrives %.3f ns ahead of the mean" $name $early]
            if {$early > $allowed / 2} {
                lappend early_pins $pin
                set early_sum [expr {$early_sum + $early}]
            }
        }
        if {![llength $early_pins]} {
            continue
        }
        set early [expr {$early_sum / [llength $early_pins]}]
        set count [expr {int(ceil(($early - 0.1) / 0.12))}]
        set box [[$block findInst [get_name [get_cells -of_objects [lindex $early_pins 0]]]] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $early_pins -location $location \
                -buffer_name port_skew_buffer -net_name port_skew_net
            incr balance_buffers
        }
        puts [format "eco: %d registers on %s, %.3f ns early, %d clock buffers" \
            [llength $early_pins] $clock_net $early $count]
    }
}
puts "eco: $balance_buffers clock buffers ahead of port registers"

# Break routed wires longer than the repeater spacing
# The repairs space repeaters by the placement's estimate of a net. A net that
# crosses an SRAM strip from north to south finds no vertical layer over the
# strip (Metal4 is blocked there and Metal5 runs east to west), so it is
# routed round the strip's end at up to four times that estimate. Each net
# whose routed path from its driver to a sink runs over long_wire_limit gets
# repeaters at even steps along the path to its farthest sink, each driving
# the sinks beyond its step. Nets kept as built (dont_touch), such as the
# reset chains of flow/reset_repeaters.tcl, are left as they are, but for the
# nets of the fanout trees that the placement builds: those are kept from the
# timing repairs, and their routes round the SRAMs can run past the spacing
# as well. Their repeaters are kept too. The limit
# is the plan's spacing itself: at 650 um, run L3 put 478 of its 576 repeaters
# on nets of 650 to 800 um, and setup then had to be repaired from -0.08 ns.
source [file join $flow_dir wire_paths.tcl]
set long_wire_limit $repeater_spacing
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Tell a net of a placement's fanout tree: the tree's root net, by the
# pattern of fanout_tree_nets, or a net driven by one of its buffers
proc fanout_tree_net {net} {
    regsub -all {\\} [$net getName] "" plain_name
    foreach {pattern split} $::fanout_tree_nets {
        if {[regexp -- $pattern $plain_name]} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]
                  && [regexp {_tree_\d+$} [[$driver getInst] getName]]}]
}

proc long_wire_candidate {net} {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getITermCount] < 2
            || [string match clknet* [$net getName]] || ([$net isDoNotTouch] && ![fanout_tree_net $net])} {
        return 0
    }
    set driver {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isPad] || [$master isBlock]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    return [expr {$driver ne ""}]
}

proc long_wires {insert} {
    set block [ord::get_db_block]
    set dbu $::dbu
    set limit [expr {$::long_wire_limit * $dbu}]
    set buffers 0
    set nets 0
    foreach net [$block getNets] {
        if {![long_wire_candidate $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        lassign [box_centre [$driver getBBox]] driver_x driver_y
        set spread 0
        foreach iterm [$net getITerms] {
            lassign [box_centre [$iterm getBBox]] x y
            set spread [expr {max($spread, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {$spread * 4 < $limit} {
            continue
        }
        lassign [wire_segments $net] segments points
        set graph [segment_graph $segments $points]
        if {![dict size $graph]} {
            continue
        }
        set distances [wire_distances $graph [nearest_node $graph [$driver getBBox]]]
        set sinks {}
        set farthest {}
        set longest 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set node [nearest_node $graph [$iterm getBBox]]
            if {![dict exists $distances $node]} {
                error "eco: [$net getName] has a sink that its wire does not reach"
            }
            set reach [dict get $distances $node]
            lappend sinks [list $iterm $reach]
            if {$reach > $longest} {
                set longest $reach
                set farthest $node
            }
        }
        if {$longest <= $limit} {
            continue
        }
        incr nets
        set steps [expr {int(ceil($longest / $limit)) - 1}]
        puts [format "eco: %s runs %.0f um to its farthest sink, %d repeaters" [$net getName] \
            [expr {$longest / double($dbu)}] $steps]
        if {!$insert} {
            continue
        }
        set step_length [expr {$longest / ($steps + 1)}]
        # Free a kept tree net and its kept loads for the insertion
        set kept [$net isDoNotTouch]
        set kept_loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isDoNotTouch]} {
                lappend kept_loads [$iterm getInst]
                [$iterm getInst] setDoNotTouch 0
            }
        }
        $net setDoNotTouch 0

        # Hang each sink on the last repeater that its own path passes
        # A sink on another branch stays with the driver or an earlier repeater,
        # since a repeater on the farthest sink's path would route it back: on the
        # RTL of 6166561 an outline word bit ran 1,723 um through a repeater put
        # on the way to its scan sink.
        set farthest_path [path_nodes $graph $distances $farthest]
        set step_nodes {}
        for {set step 1} {$step <= $steps} {incr step} {
            set reach [expr {$step * $step_length}]
            set node $farthest
            foreach candidate $farthest_path {
                if {[dict get $distances $candidate] > $reach} {
                    set node $candidate
                }
            }
            lappend step_nodes $node
        }
        set step_sinks [dict create]
        foreach sink $sinks {
            lassign $sink iterm sink_reach
            set sink_path [path_nodes $graph $distances [nearest_node $graph [$iterm getBBox]]]
            set last 0
            for {set step 1} {$step <= $steps} {incr step} {
                if {[lindex $step_nodes [expr {$step - 1}]] in $sink_path} {
                    set last $step
                }
            }
            dict lappend step_sinks $last $iterm
        }
        set onward {}
        for {set step $steps} {$step >= 1} {incr step -1} {
            set reach [expr {$step * $step_length}]
            set loads $onward
            if {[dict exists $step_sinks $step]} {
                lappend loads {*}[dict get $step_sinks $step]
            }
            set load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            lassign [point_along $graph $distances $farthest $reach] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name long_wire_buffer -net_name long_wire_net
            set onward [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
            if {$kept} {
                $onward setDoNotTouch 1
                [[lindex $loads 0] getNet] setDoNotTouch 1
            }
            set onward [list [$onward findITerm A]]
            incr buffers
        }
        $net setDoNotTouch $kept
        foreach inst $kept_loads {
            $inst setDoNotTouch 1
        }
    }
    puts "eco: $nets routed nets over $::long_wire_limit um, $buffers repeaters added"
    return [expr {$insert ? $buffers : $nets}]
}

# Repair what is short, in up to three rounds
# The margins are those of the extracted wires. Each round routes its changes
# and extracts again, since the new wires move the slack that the next round
# sees.
set eco_rounds 4
for {set round 1} {$round <= $eco_rounds} {incr round} {
    # Note the cells before the repair, the port balance's buffers counting into the first round
    if {$round > 1} {
        set cells_before [cell_masters]
    }
    set long_wire_buffers [long_wires 1]

    set setup_short [expr {$setup_before < $extracted_setup_margin}]
    set hold_short [expr {$hold_before < $hold_margin}]
    if {!$setup_short && !$hold_short && $drv_before == 0 && $long_wire_buffers == 0
            && ($round > 1 || $balance_buffers == 0)} {
        puts "eco: round $round: nothing short, the routed database is kept"
        break
    }
    set setup_start $setup_before

    # Repair on the extracted wires
    remove_fillers
    global_route -start_incremental
    if {$drv_before > 0} {
        repair_design -max_wire_length $repeater_spacing
    }
    if {$setup_short} {
        repair_timing -setup -setup_margin $extracted_setup_margin
    }
    # Repair hold only where it is short, since the repair also pads the
    # endpoints that meet it narrowly
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Legalize and route the cells that the repair added or resized
    set changed [changed_cells $cells_before]
    puts "eco: [llength $changed] cells added or resized"
    legalize_changed $changed
    route_changed $changed 5_3_eco eco

    # Time the result
    extract_corners 5_3_eco round$round
    lassign [eco_figures round$round] setup_before hold_before drv_before
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} > $reports_dir/5_3_eco_round$round.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
        >> $reports_dir/5_3_eco_round$round.rpt
    if {$setup_before <= $setup_start && !$hold_short && $drv_before == 0 && [long_wires 0] == 0} {
        puts "eco: round $round gained no setup slack, no further round"
        break
    }
}
puts "eco: [long_wires 0] routed nets over $long_wire_limit um remain"

# Give back the slack beyond the margins as smaller cells
# The repairs before routing sized cells on estimates; on the extracted wires
# the cells off the worst paths can be made smaller again. The recovery takes
# out repeaters as well: in run R54 it left 822 um of the line number's wire
# between two of them, against the bus plan's 800 um, so the long wires are
# broken again after it. A recovery that leaves setup or hold short is
# repaired, in up to three rounds.
# A recovery that ends under its margin is taken back whole: in run A2 it
# sized 2,170 cells down, reached 0.248 ns and kept none of them. It is tried
# again aiming 0.02 ns and then 0.05 ns higher while it changes no cell.
# Each pass starts from the routed and extracted result of the one before:
# in run B6 the second and third passes made 1,814 and 284 more cells smaller.
set recovery_passes 3
for {set pass 1} {$pass <= $recovery_passes} {incr pass} {
    set label [expr {$pass == 1 ? "" : $pass}]
    set cells_before [cell_masters]
    remove_fillers
    global_route -start_incremental
    foreach recovery_extra {0.0 0.02 0.05} {
        repair_timing -recover_power 100 -setup_margin [expr {$extracted_setup_margin + $recovery_extra}]
        if {[llength [changed_cells $cells_before]] > 0} {
            break
        }
    }
    set changed [changed_cells $cells_before]
    puts "eco recovery: [llength $changed] cells made smaller or taken out"
    # A recovery taken back keeps no cell but can leave nets without their
    # wires (12 nets in a first layout of this flow), so the router still runs
    if {![llength $changed]} {
        route_changed {} 5_3_eco eco
        break
    }
    legalize_changed $changed
    route_changed $changed 5_3_eco eco
    extract_corners 5_3_eco recovered$label
    lassign [eco_figures recovered$label] setup_after hold_after drv_after

    # Break the wires that the recovery left too long
    set cells_before [cell_masters]
    if {[long_wires 1] > 0} {
        remove_fillers
        global_route -start_incremental
        set changed [changed_cells $cells_before]
        legalize_changed $changed
        route_changed $changed 5_3_eco eco
        extract_corners 5_3_eco long_wires$label
        lassign [eco_figures long_wires$label] setup_after hold_after drv_after
    }

    # Repair what the recovery and the repeaters left short
    set attempt 0
    while {($setup_after < $extracted_setup_margin || $hold_after < $hold_margin || $drv_after > 0)
            && [incr attempt] <= 3} {
        set cells_before [cell_masters]
        remove_fillers
        global_route -start_incremental
        if {$drv_after > 0} {
            repair_design -max_wire_length $repeater_spacing
        }
        repair_timing -setup -setup_margin $extracted_setup_margin
        if {[sta::worst_slack -min] < $hold_margin} {
            repair_timing -hold -hold_margin $hold_margin
        }
        set changed [changed_cells $cells_before]
        puts "eco recovery: [llength $changed] cells added or resized after it"
        legalize_changed $changed
        route_changed $changed 5_3_eco eco
        set repaired_label recovered_repaired$label[expr {$attempt == 1 ? "" : "_$attempt"}]
        extract_corners 5_3_eco $repaired_label
        lassign [eco_figures $repaired_label] setup_after hold_after drv_after
    }
}

write_stage 5_3_eco
