# Scan flop swap and chain stitching

# Find the core-side net of a pad by its port bit
proc pad_core_net {port pin} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "no pad on port $port"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

# Swap every flop for its scan twin
# The instance is rebuilt under the same name and nets, because the twin has
# two pins more than the flop. SCE joins the scan enable at once.
proc swap_scan_flops {} {
    global scan_flop_twins scan_enable_port
    set block [ord::get_db_block]
    set enable_net [pad_core_net $scan_enable_port p2c]
    set swapped 0
    set kept [dict create]
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $scan_flop_twins $master_name]} {
            lappend flops $inst
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            dict incr kept $master_name
        }
    }
    foreach inst $flops {
        set master_name [[$inst getMaster] getName]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [find_master [dict get $scan_flop_twins $master_name]] $name]
        foreach {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    dict for {master count} $kept {
        puts "scan: $count sequential cells of $master kept as they are"
    }
}

# Open the clock gates in shift
# Gates whose test enable was tied off in the netlist are joined to the scan
# enable, so that every gated register shifts.
proc join_clock_gates {} {
    set block [ord::get_db_block]
    set enable_net [pad_core_net $::scan_enable_port p2c]
    set joined 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set iterm [$inst findITerm SCE]
        set net [$iterm getNet]
        if {$net eq $enable_net} {
            continue
        }
        if {$net ne "NULL" && ![net_is_constant $net]} {
            puts "scan: clock gate [$inst getName] keeps its test enable [$net getName]"
            continue
        }
        $iterm disconnect
        $iterm connect $enable_net
        incr joined
    }
    puts "scan: $joined clock gates joined to the scan enable"
}

proc net_is_constant {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Name the source of a clock net
# The trace passes buffers, inverters and clock gates and stops at a pad, whose
# port names the source, or at any other driver, such as a clock mux.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_IOPad* $master]} {
            return [[[[$inst findITerm pad] getNet] getBTerms] getName]
        } else {
            return [$inst getName]
        }
    }
    error "clock trace from [$net getName] does not end"
}

proc clock_domain {net} {
    set source [clock_source $net]
    set index 0
    foreach {domain pattern} $::scan_domains {
        if {[string match $pattern $source]} {
            return $index
        }
        incr index
    }
    error "clock source $source belongs to no scan domain"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Make a cell at a point, pulled into the core
proc new_inst {master name x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[find_master $master] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[find_master $master] getHeight])}]
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch the chains by location
# The flops are cut into equal bands by height, one chain a band, and each
# chain runs through its clock domains in a fixed order, west to east in
# columns within a domain. A lockup latch, open while its launching clock is
# low, stands wherever a chain passes to another domain.
proc stitch_scan_chains {} {
    global scan_chain_count scan_in_ports scan_out_ports scan_select_port
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {round($::scan_column_width * $dbu)}]
    set scan_masters [dict values $::scan_flop_twins]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set domain [clock_domain [[$inst findITerm CLK] getNet]]
            lappend flops [list $inst $x $y $domain]
        }
    }
    set total [llength $flops]
    if {$total < $scan_chain_count} {
        error "scan: only $total scan flops"
    }
    puts "scan: $total scan flops in $scan_chain_count chains"

    # Start each chain at the port register of its scan input
    # The scan input then reaches a flop of the pixel domain, which stands at
    # the pad and is timed against the pixel link's budget in func mode. A head
    # in another domain would take the scan input across clocks, and the hold
    # delay that shift mode needs there would sit on the pad's shared net.
    set heads {}
    foreach port $scan_in_ports {
        set head {}
        foreach iterm [[pad_core_net $port p2c] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $scan_masters} {
                set head $inst
            }
        }
        if {$head eq ""} {
            error "scan: no port register behind $port to start its chain"
        }
        lappend heads $head
    }
    set head_flops {}
    set other_flops {}
    foreach flop $flops {
        set position [lsearch -exact $heads [lindex $flop 0]]
        if {$position >= 0} {
            dict set head_flops $position $flop
        } else {
            lappend other_flops $flop
        }
    }
    set flops [lsort -integer -index 2 $other_flops]
    set total [llength $flops]
    set select_net [pad_core_net $scan_select_port p2c]
    set tie_master [lindex $::tie_high_cell 0]
    set tie_pin [lindex $::tie_high_cell 1]

    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set first [expr {$chain * $total / $scan_chain_count}]
        set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
        set keyed {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y domain
            set band [expr {$x / $column}]
            set along [expr {$band % 2 ? -$y : $y}]
            lappend keyed [list $domain $band $along $inst]
        }
        lassign [dict get $head_flops $chain] head_inst head_x head_y head_domain
        set order [list [list $head_inst $head_domain]]
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
            lappend order [list [lindex $item 3] [lindex $item 0]]
        }

        # Keep a synchronizer's first stage off the end of the chain and off a domain change
        # Its output may feed only the second stage, so it must never be the flop that drives a
        # lockup latch or the scan-out mux. Such a flop trades places with the nearest earlier
        # flop of its domain that is no first stage, never with the chain's head.
        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index >= 0} {incr index -1} {
            lassign [lindex $order $index] inst domain
            if {![string match $::synchronizer_first_stage [$inst getName]]} {
                continue
            }
            if {$index < $end && [lindex $order [expr {$index + 1}] 1] == $domain} {
                continue
            }
            set other [expr {$index - 1}]
            while {$other >= 1 && ([lindex $order $other 1] != $domain
                    || [string match $::synchronizer_first_stage [[lindex $order $other 0] getName]])} {
                incr other -1
            }
            if {$other < 1} {
                error "scan: chain $chain has no place for [$inst getName] behind a flop of its domain"
            }
            set moved [lindex $order $other]
            lset order $other [lindex $order $index]
            lset order $index $moved
        }

        # Link the flops
        set scan_net [pad_core_net [lindex $scan_in_ports $chain] p2c]
        set previous_domain [lindex $order 0 1]
        set lockups 0
        foreach item $order {
            lassign $item inst domain
            if {$domain != $previous_domain} {
                lassign [$previous_inst getLocation] x y
                set name scan_lockup_${chain}_$lockups
                set latch [new_inst $::lockup_latch $name $x $y]
                set tie [new_inst $tie_master scan_tie_${chain}_$lockups $x $y]
                [$latch findITerm D] connect $scan_net
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect [output_net $tie $tie_pin]
                set scan_net [output_net $latch Q]
                incr lockups
            }
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $scan_net
            set scan_net [output_net $inst Q]
            set previous_inst $inst
            set previous_domain $domain
        }

        # Insert the scan-out mux ahead of the output pad
        set pad_net [pad_core_net [lindex $scan_out_ports $chain] c2p]
        set pad_iterm {}
        foreach iterm [$pad_net getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                set pad_iterm $iterm
            }
        }
        lassign [[$pad_iterm getInst] getLocation] x y
        set mux [new_inst $::scan_out_mux scan_out_mux_$chain $x $y]
        set mux_net [odb::dbNet_create $block scan_out_$chain]
        $pad_iterm disconnect
        $pad_iterm connect $mux_net
        [$mux findITerm A0] connect $pad_net
        [$mux findITerm A1] connect $scan_net
        [$mux findITerm S] connect $select_net
        [$mux findITerm X] connect $mux_net

        set head [lindex $order 0 0]
        set tail [lindex $order end 0]
        puts [format "scan: chain %d from %s to %s: %d flops, %d lockup latches, first %s, last %s" \
            $chain [lindex $scan_in_ports $chain] [lindex $scan_out_ports $chain] \
            [llength $order] $lockups [$head getName] [$tail getName]]
    }
}
