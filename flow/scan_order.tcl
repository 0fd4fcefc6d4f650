# Scan chain order by clock tree

source [file join [file dirname [file normalize [info script]]] scan.tcl]

proc scan_order_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Find the next scan element on a net
# Design repair and the valve divider's balance put buffers on some scan hops,
# so the search goes on through buffers.
proc scan_order_next {net scan_masters} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && $master in $scan_masters)
                    || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
                    || ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
                return $iterm
            }
            if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

# Tell whether a clock net is a leaf, one that clocks only registers and latches
proc scan_order_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
            return 0
        }
    }
    return 1
}

# Read a chain as stitched
# Returns the segments (lists of flops, the head first), the lockup latches
# between them, the scan-out mux, the element before each element and the
# net that each element's scan hop ends on.
proc scan_order_read_chain {chain scan_masters} {
    set net [pad_core_net [lindex $::scan_in_ports $chain] p2c]
    set previous [dict create]
    set hops [dict create]
    set last {}
    set segments {}
    set segment {}
    set lockups {}
    for {set step 0} {$step < 100000} {incr step} {
        set iterm [scan_order_next $net $scan_masters]
        if {$iterm eq ""} {
            error "scan order: chain $chain breaks at net [$net getName]"
        }
        set inst [$iterm getInst]
        dict set previous $inst $last
        if {$last ne ""} {
            dict set hops $last [$iterm getNet]
        }
        set last $inst
        if {[string match scan_out_mux_* [$inst getName]]} {
            lappend segments $segment
            return [list $segments $lockups $inst $previous $hops]
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend segments $segment
            set segment {}
            lappend lockups $inst
        } else {
            lappend segment $inst
        }
        set net [[$inst findITerm Q] getNet]
    }
    error "scan order: chain $chain does not end"
}

# Count leaf changes and scan wire of a chain
proc scan_order_figures {segments mux} {
    set changes 0
    set wire 0
    set previous {}
    foreach segment $segments {
        set previous_leaf {}
        foreach inst $segment {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr changes
            }
            set previous_leaf $leaf
            set point [scan_order_centre $inst]
            if {$previous ne ""} {
                incr wire [scan_order_distance $previous $point]
            }
            set previous $point
        }
    }
    set box [[$mux findITerm A1] getBBox]
    incr wire [scan_order_distance $previous [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    return [list $changes $wire]
}

proc scan_order_grow_box {box point} {
    lassign $point x y
    if {$box eq ""} {
        return [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Emit the flops of one leaf, nearest first
proc scan_order_emit_group {flops} {
    upvar #0 scan_order_state state
    while {[llength $flops] > 0} {
        set best -1
        set index 0
        foreach flop $flops {
            set distance [scan_order_distance [dict get $state point] [dict get $state places $flop]]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        foreach flop [scan_order_with_followers $flop [dict get $state followers]] {
            dict lappend state order $flop
        }
        dict set state point [scan_order_centre $flop]
    }
}

# List a flop with the flops pinned behind it
proc scan_order_with_followers {flop followers} {
    set flops [list $flop]
    while {[dict exists $followers $flop]} {
        set flop [dict get $followers $flop]
        lappend flops $flop
    }
    return $flops
}

# Take out the buffers left without a sink
# The tree gave each lockup latch a leaf of its own, which drives nothing once
# the latch joins its new launching flop's leaf, and a repair buffer that
# served only a scan hop drives nothing once the hop moves up its tree.
proc scan_order_prune {net} {
    set removed 0
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc scan_order_fixed_output {inst} {
    return [[[$inst findITerm Q] getNet] isDoNotTouch]
}

proc scan_order_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp -- $::clock_mux_cells [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Find the net that a flop's scan hop should end on
# Design repair buffers a flop's output with its scan hop among the loads, so
# the hop can end deep in a buffer tree that carries the flop's word away, and
# the tree's wire then runs back to the successor. Of the flop's output net
# and the nets of the repair buffers below it, the hop takes the one whose
# driver stands nearest the successor and that has room under the fanout
# limit. In run R58 the stats RAM's read register rdata[25] drove its
# neighbour's scan input from a buffer in CO, and its word detoured round
# rows T4 and T5 twice. Kept nets and clock nets, the valve divider's output
# among them (a data net into its clock mux), keep the hop they had.
proc scan_order_hop_net {flop successor hop} {
    set output [[$flop findITerm Q] getNet]
    if {[$output isDoNotTouch] || [scan_order_clock_net $output]} {
        return $hop
    }
    set point [scan_order_centre $successor]
    set best $hop
    set best_distance [scan_order_distance [scan_order_centre [[$hop getFirstOutput] getInst]] $point]
    set pending [list $output]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads [expr {[$net getITermCount] - 1}]
        set distance [scan_order_distance [scan_order_centre [[$net getFirstOutput] getInst]] $point]
        if {$loads < $::max_fanout && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"
                    || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && ![$next isDoNotTouch] && ![scan_order_clock_net $next]} {
                lappend pending $next
            }
        }
    }
    return $best
}

# Order the flops of one segment from an entry point
proc scan_order_segment {flops entry followers} {
    global scan_order_state
    set scan_order_state [dict create order {} point $entry places {} groups {} group_boxes {} \
        followers $followers]
    foreach flop $flops {
        set point [scan_order_centre $flop]
        set leaf [[$flop findITerm CLK] getNet]
        dict set scan_order_state places $flop $point
        set group {}
        set box {}
        if {[dict exists $scan_order_state groups $leaf]} {
            set group [dict get $scan_order_state groups $leaf]
            set box [dict get $scan_order_state group_boxes $leaf]
        }
        dict set scan_order_state groups $leaf [linsert $group end $flop]
        dict set scan_order_state group_boxes $leaf [scan_order_grow_box $box $point]
    }

    # Take the leaves in columns, up one column and down the next
    # A walk down the tree jumped between far branches where a subtree ended,
    # and the long scan hops that it left lengthened the bus nets that carry
    # them, so the leaves follow the place as the first stitch did.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {round($::scan_leaf_column_width * $dbu)}]
    set keyed {}
    dict for {leaf box} [dict get $scan_order_state group_boxes] {
        lassign $box x0 y0 x1 y1
        set column [expr {(($x0 + $x1) / 2) / $width}]
        set y [expr {($y0 + $y1) / 2}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $leaf]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        scan_order_emit_group [dict get $scan_order_state groups [lindex $item 2]]
    }
    return [dict get $scan_order_state order]
}

# Order every chain by its clock tree
# Each chain keeps its flops, its head, its scan-out mux and its lockup
# latches, so its domains stay in order and only the flops inside each
# domain segment change places.
proc order_scan_chains_by_tree {} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set scan_masters [dict values $::scan_flop_twins]
    set totals {0 0 0 0 0}

    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        lassign [scan_order_read_chain $chain $scan_masters] segments lockups mux previous_element hops
        lassign [scan_order_figures $segments $mux] changes_before wire_before

        # Check that every segment holds one domain
        foreach segment $segments {
            set domain [clock_domain [[[lindex $segment 0] findITerm CLK] getNet]]
            foreach inst $segment {
                if {[clock_domain [[$inst findITerm CLK] getNet]] != $domain} {
                    error "scan order: chain $chain mixes domains in a segment at [$inst getName]"
                }
            }
        }

        # Order each segment from the flop before it
        # A flop whose output net is kept as built (the pixel data word's
        # fanout trees) keeps the flop behind it, because that hop ends on a
        # leaf of the tree beside the old successor, wherever the new one is.
        set head [lindex $segments 0 0]
        set entry [scan_order_centre $head]
        set ordered {}
        set index 0
        foreach segment $segments {
            set followers [dict create]
            set pinned [dict create]
            foreach inst [lrange $segment 0 end-1] next [lrange $segment 1 end] {
                if {[scan_order_fixed_output $inst]} {
                    dict set followers $inst $next
                    dict set pinned $next 1
                }
            }
            set prefix {}
            if {$index == 0} {
                set prefix [scan_order_with_followers $head $followers]
                set entry [scan_order_centre [lindex $prefix end]]
            }
            set flops {}
            foreach inst $segment {
                if {![dict exists $pinned $inst] && $inst ni $prefix} {
                    lappend flops $inst
                }
            }
            set order [concat $prefix [scan_order_segment $flops $entry $followers]]

            # Keep a synchronizer's first stage off the segment's end
            # Its output may feed only the second stage, so it trades places
            # with the nearest earlier flop that is no first stage. The head
            # and the flops pinned to a kept net stay where they are.
            set last [expr {[llength $order] - 1}]
            set lowest [expr {[llength $prefix] > 0 ? [llength $prefix] : 1}]
            if {[string match $::synchronizer_first_stage [[lindex $order $last] getName]]} {
                set other [expr {$last - 1}]
                while {$other >= $lowest
                        && ([string match $::synchronizer_first_stage [[lindex $order $other] getName]]
                        || [dict exists $pinned [lindex $order $other]]
                        || [scan_order_fixed_output [lindex $order $other]]
                        || [scan_order_fixed_output [lindex $order [expr {$other - 1}]]])} {
                    incr other -1
                }
                if {$other < $lowest || [scan_order_fixed_output [lindex $order [expr {$last - 1}]]]} {
                    error "scan order: chain $chain has no flop to end a segment in place of [[lindex $order $last] getName]"
                }
                set swapped [lindex $order $other]
                lset order $other [lindex $order $last]
                lset order $last $swapped
            }
            if {[scan_order_fixed_output [lindex $segment end]] && [lindex $order end] ne [lindex $segment end]} {
                error "scan order: chain $chain must end a segment at [[lindex $segment end] getName], whose output is kept as built"
            }
            if {[llength $order] != [llength $segment] || [llength [lsort -unique $order]] != [llength $segment]} {
                error "scan order: chain $chain lost flops in segment $index"
            }
            lappend ordered $order
            set entry [scan_order_centre [lindex $order end]]
            incr index
        }

        # Link the flops, the lockup latches and the scan-out mux
        # Each element keeps the net that its scan hop ended on, and its new
        # successor takes the old one's place there, unless a net of the
        # element's own output tree stands nearer the successor.
        set index 0
        set moved 0
        set rehung 0
        set emptied 0
        set vacated {}
        foreach order $ordered {
            set previous {}
            if {$index > 0} {
                set previous [lindex $lockups [expr {$index - 1}]]
            }
            foreach inst $order {
                if {$previous ne ""} {
                    set hop [dict get $hops $previous]
                    set reordered [expr {[dict get $previous_element $inst] ne $previous}]
                    if {![string match scan_lockup_* [$previous getName]]} {
                        set hop [scan_order_hop_net $previous $inst $hop]
                    }
                    set scd [$inst findITerm SCD]
                    if {[[$scd getNet] getName] ne [$hop getName]} {
                        lappend vacated [$scd getNet]
                        $scd disconnect
                        $scd connect $hop
                        if {$reordered && $hop eq [dict get $hops $previous]} {
                            incr moved
                        } else {
                            incr rehung
                        }
                    }
                }
                set previous $inst
            }
            if {$index < [llength $lockups]} {
                set latch [lindex $lockups $index]
                set launch_clock [[$previous findITerm CLK] getNet]
                if {[dict get $previous_element $latch] ne $previous
                        && ([$launch_clock getITermCount] > $::max_fanout || ![scan_order_is_leaf $launch_clock])} {
                    # Keep the latch on its own leaf where the new launching
                    # flop's leaf is full, or where that flop hangs on a net
                    # that is no leaf: the valve divider is clocked early from
                    # a clock mux's input, and a latch beside it on that net
                    # stood 0.94 ns ahead of the clk_core registers (run R55).
                    set iterm [$latch findITerm D]
                    $iterm disconnect
                    $iterm connect [dict get $hops $previous]
                } elseif {[dict get $previous_element $latch] ne $previous} {
                    set old_clock [[$latch findITerm GATE_N] getNet]
                    foreach {pin net} [list D [dict get $hops $previous] GATE_N $launch_clock] {
                        set iterm [$latch findITerm $pin]
                        $iterm disconnect
                        $iterm connect $net
                    }
                    incr emptied [scan_order_prune $old_clock]
                    lassign [$previous getLocation] x y
                    $latch setLocation $x $y
                    set tie [$block findInst [string map {scan_lockup_ scan_tie_} [$latch getName]]]
                    if {$tie ne "NULL"} {
                        $tie setLocation $x $y
                    }
                }
            } elseif {[dict get $previous_element $mux] ne $previous} {
                set iterm [$mux findITerm A1]
                $iterm disconnect
                $iterm connect [dict get $hops $previous]
            }
            incr index
        }

        # Take out the repair buffers that served only a moved hop
        set hop_buffers 0
        foreach net [lsort -unique $vacated] {
            incr hop_buffers [scan_order_prune $net]
        }

        # Read the chain back
        lassign [scan_order_read_chain $chain $scan_masters] check_segments check_lockups check_mux
        if {$check_segments ne $ordered || $check_lockups ne $lockups || $check_mux ne $mux} {
            error "scan order: chain $chain does not read back in its new order"
        }

        lassign [scan_order_figures $ordered $mux] changes_after wire_after
        set flops 0
        foreach order $ordered {
            incr flops [llength $order]
        }
        # Report the chain
        puts [format "scan order: chain %d: %d flops, %d lockup latches, %d scan inputs moved, %d clock buffers left empty taken out, leaf changes %d to %d, scan wire %.0f to %.0f um" \
            $chain $flops [llength $lockups] $moved $emptied $changes_before $changes_after \
            [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
        puts [format "scan order: chain %d: %d scan inputs hung nearer up their launching flop's output tree, %d repair buffers left empty taken out" \
            $chain $rehung $hop_buffers]
        set totals [lmap total $totals value [list $flops $changes_before $changes_after $wire_before $wire_after] {
            expr {$total + $value}
        }]
    }
    lassign $totals flops changes_before changes_after wire_before wire_after
    puts [format "scan order: all chains: %d flops, leaf changes %d to %d, scan wire %.0f to %.0f um, %.1f s" \
        $flops $changes_before $changes_after [expr {double($wire_before) / $dbu}] \
        [expr {double($wire_after) / $dbu}] [expr {([clock milliseconds] - $start) / 1000.0}]]
}
