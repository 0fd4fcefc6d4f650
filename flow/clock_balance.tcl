# Balance the valve_div tree against clk_core in func mode
#
# The tree builder follows clk_core through the test inputs of the three clock
# muxes, so every register and SRAM of the chip is one tree in shift mode and
# is balanced there. In func mode the valve registers take valve_div, which
# leaves the divider register valve_div_q and enters the valve clock mux on
# its other input. That path adds the divider's clock-to-output and the wire
# from the divider to the mux to a register clocked like any other, and left
# the valve registers 2.4 ns after the clk_core registers (a trial tree on
# the placement of R19, slow corner, placement estimate), which costs the paths from
# clk_core into the valve registers that much hold.
#
# The step below, run once the tree is built:
# 1. moves the divider register and the exclusive-or before it beside the
#    valve clock mux, so that the divider drives the mux over a short wire,
#    buffers the divider's other loads and gives the divider register and
#    the mux their stronger sizes. The phase register stays where the placer
#    put it, on its own leaf: moved with the divider but left on its old
#    net 1.1 mm away, its clock pin had a slew of 161 ps at the typical
#    corner (R24), and clocked with the divider it would be early too;
# 2. hangs the divider's clock pin on the net of the mux's test input,
#    measures the mean arrival of the clk_core registers and of the valve
#    registers at the slow corner, and moves the pin up the clk_core tree,
#    to the net whose arrival is nearest to making the two means equal. It
#    measures again, moves once more if need be, and measures the result.
#    The candidate nets are those above the mux's test input, near the mux.
#
# The divider register is then clocked about 1 ns before the other clk_core
# registers at the slow corner. Its data paths are its own loop through the
# exclusive-or, the path from the phase register (which gains setup time and
# loses none of its hold) and the scan chain, whose shift hold the shift-mode
# repairs cover.

source [file join [file dirname [file normalize [info script]]] .. scripts clock_sinks.tcl]

set balance_reach_um 600.0

proc balance_find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock balance: [llength $found] instances match $pattern, expected one"
    }
    return [lindex $found 0]
}

# The instance that drives the net on a pin of an instance
proc balance_driver_inst {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock balance: nothing drives [$inst getName]/$pin"
}

# Mean slow-corner arrival of the sinks of one clock and tree
proc balance_mean {rows clock tree} {
    set values {}
    foreach row $rows {
        lassign $row name row_clock row_tree class arrival
        if {$row_clock eq $clock && $row_tree eq $tree && $arrival ne ""} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        error "clock balance: no sink of $clock on the $tree tree"
    }
    return [lindex [clock_sinks::figures $values] 2]
}

proc balance_valve_divider {} {
    set block [ord::get_db_block]
    set divider [balance_find_inst {u_clk_rst.valve_div_q*}]
    set mux [balance_find_inst {u_clk_rst.u_valve_clk_mux.u_cell}]
    set cluster [list $divider [balance_driver_inst $divider D]]

    # 1. The divider beside the mux
    set box [$mux getBBox]
    set x [$box xMax]
    set y [$box yMin]
    foreach inst $cluster {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    # The divider's output drives the mux and the exclusive-or beside it;
    # other loads, such as the next scan flop, get a buffer of their own.
    # The divider and the mux take their stronger sizes.
    set output [[$divider findITerm Q] getNet]
    set far {}
    foreach iterm [$output getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ni $cluster && $inst ne $mux} {
            lappend far [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $far]} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $far -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name divider_load_buffer -net_name divider_load_net
    }
    replace_cell [get_cells [$divider getName]] sg13g2_sdfrbpq_2
    replace_cell [get_cells [$mux getName]] sg13g2_mux2_2
    detailed_placement
    puts "clock balance: divider moved beside [$mux getName], [llength $far] other loads of its output buffered"

    # 2. The divider's clock pins on the tree that feeds the mux's test input
    # In shift mode that input carries clk_core, and the builder balanced
    # the valve registers through it, so the divider must be clocked a
    # clock-to-output ahead of it. The candidates are that input's net and
    # the nets above it, as far as their drivers stand within
    # balance_reach_um of the divider, since a long wire from a trunk would
    # load the trunk and delay the whole tree.
    set test_net [[$mux findITerm A1] getNet]
    set clock_pin [$divider findITerm CLK]
    set clock_pins [list $clock_pin]
    foreach pin $clock_pins {
        $pin disconnect
        $pin connect $test_net
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set divider_box [$divider getBBox]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set rows [clock_sinks::measure slow]
        set core_mean [balance_mean $rows clk_core clk_core]
        set valve_mean [balance_mean $rows valve_div valve_div]
        set late [expr {$valve_mean - $core_mean}]
        set pin_name "[$divider getName]/CLK"
        set here [clock_sinks::arrival clk_core [get_pins $pin_name] slow]
        puts [format "clock balance: round %d: clk_core mean %.3f ns, valve_div mean %.3f ns, divider clock %.3f ns" \
            $round $core_mean $valve_mean $here]
        if {abs($late) < 0.05 || $round == 3} {
            break
        }
        set target [expr {$here - $late}]
        set choices {}
        set net $test_net
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set driver_inst [$driver getInst]
            set master [[$driver_inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                break
            }
            set box [$driver_inst getBBox]
            set reach [expr {(abs([$box xMin] - [$divider_box xMin]) + abs([$box yMin] - [$divider_box yMin])) / double($dbu)}]
            if {$reach > $::balance_reach_um} {
                break
            }
            set time [clock_sinks::arrival clk_core [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"] slow]
            if {$time ne ""} {
                lappend choices [list [expr {abs($time - $target)}] $net $time]
            }
            set net [[$driver_inst findITerm A] getNet]
        }
        if {![llength $choices]} {
            error "clock balance: no tree net above the mux's test input within reach"
        }
        lassign [lindex [lsort -real -index 0 $choices] 0] gap best time
        if {$best eq [$clock_pin getNet]} {
            puts "clock balance: the divider's own net is nearest to the target [format %.3f $target] ns"
            break
        }
        foreach pin $clock_pins {
            $pin disconnect
            $pin connect $best
        }
        puts [format "clock balance: divider clock moved to %s (%.3f ns, target %.3f ns)" [$best getName] $time $target]
    }
}

# Clock the SRAMs early by sram_clock_lead
# The SRAMs' input pins ask up to 0.48 ns of hold at the fast corner (the
# kit's views), and with the SRAMs balanced against the registers (R25) hold
# repair put 1,335 delay cells on the SRAMs' address, data and enable paths.
# Their read paths are the longest of the chip and gain what the clock pin
# is moved ahead, while the write and address paths into them have slack to
# give. Each SRAM's clock pin therefore moves up the clk_core tree, within
# sram_reach_um of the pin, to a buffer of its own on the net whose
# slow-corner arrival, with that buffer and its wire, comes nearest to the
# mean of the clk_core registers less sram_clock_lead. The buffer stands by
# the net's driver: hung on the net directly, the SRAMs' long pin wires
# slowed the nets' other registers by up to 0.6 ns in a trial. A buffer left
# driving nothing is taken out.
set sram_clock_lead 0.7
set sram_clock_buffer sg13g2_buf_8
set sram_reach_um 1000.0
set sram_buffer_delay 0.15
set sram_wire_delay 0.3
set sram_late_rounds 3

proc balance_srams_early {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    estimate_parasitics -placement
    set rows [clock_sinks::measure slow]
    set values {}
    foreach row $rows {
        lassign $row name clock tree class arrival
        if {$clock eq "clk_core" && $tree eq "clk_core" && $class in {ungated gated} && $arrival ne ""} {
            lappend values $arrival
        }
    }
    set core_mean [lindex [clock_sinks::figures $values] 2]
    set target [expr {$core_mean - $::sram_clock_lead}]
    puts [format "clock balance: SRAM clocks aimed at %.3f ns, %.3f ns ahead of the clk_core registers' mean" $target $::sram_clock_lead]
    set emptied {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm A_CLK]
        set pin_box [$clock_pin getBBox]
        set choices {}
        set net [$clock_pin getNet]
        set old_net $net
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set driver_inst [$driver getInst]
            set master [[$driver_inst getMaster] getName]
            if {![string match sg13g2_buf_* $master]} {
                break
            }
            set box [$driver_inst getBBox]
            set reach [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
            if {$reach > $::sram_reach_um} {
                break
            }
            # A net already at the fanout limit takes no SRAM buffer
            set time [clock_sinks::arrival clk_core [get_pins "[$driver_inst getName]/X"] slow]
            if {$time ne "" && ($net eq $old_net || [$net getITermCount] <= $::max_fanout)} {
                # The new buffer and its wire to the pin add about
                # sram_buffer_delay and sram_wire_delay a millimetre
                set expected [expr {$time + $::sram_buffer_delay + $::sram_wire_delay * $reach / 1000.0}]
                lappend choices [list [expr {abs($expected - $target)}] $net $time]
            }
            set net [[$driver_inst findITerm A] getNet]
        }
        if {![llength $choices]} {
            error "clock balance: no tree net within reach of [$inst getName]/A_CLK"
        }
        lassign [lindex [lsort -real -index 0 $choices] 0] gap best time
        set before [clock_sinks::arrival clk_core [get_pins "[$inst getName]/A_CLK"] slow]
        if {$best ne $old_net} {
            # A buffer beside the chosen net's driver takes the SRAM's clock
            # over the way to its pin, so that the net carries one more
            # input and no long wire
            foreach iterm [$best getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                }
            }
            $clock_pin disconnect
            $clock_pin connect $best
            insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [get_pins "[$inst getName]/A_CLK"] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name sram_clock_buffer -net_name sram_clock_net
            [$clock_pin getNet] setSigType CLOCK
            if {[$old_net getITermCount] == 1} {
                foreach iterm [$old_net getITerms] {
                    lappend emptied [[$iterm getInst] getName]
                }
            }
        }
        puts [format "clock balance: %s clock from %.3f ns to a buffer on the net %s at %.3f ns" [$inst getName] $before [$best getName] $time]
    }
    if {[llength $emptied]} {
        remove_buffers {*}$emptied
        puts "clock balance: [llength $emptied] buffers left without a load taken out"
    }

    # Further rounds for SRAMs still later than the aim by over 0.15 ns:
    # each moves their buffer one net further up, beside that net's driver.
    # One round left an SRAM 0.40 ns late, where its tree's nets near it were
    # full (trial on the layout of R55).
    for {set round 1} {$round <= $::sram_late_rounds} {incr round} {
        set moved 0
        estimate_parasitics -placement
        foreach inst [$block getInsts] {
            if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
                continue
            }
            set time [clock_sinks::arrival clk_core [get_pins "[$inst getName]/A_CLK"] slow]
            if {$time eq "" || $time < $target + 0.15} {
                continue
            }
            set net [[$inst findITerm A_CLK] getNet]
            set buffer ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || ![string match sram_clock_buffer* [$buffer getName]]} {
                continue
            }
            set input [$buffer findITerm A]
            set upper_driver ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set upper_driver [$iterm getInst]
                }
            }
            if {$upper_driver eq "" || ![string match sg13g2_buf_* [[$upper_driver getMaster] getName]]} {
                continue
            }
            set upper_net [[$upper_driver findITerm A] getNet]
            if {[$upper_net getITermCount] > $::max_fanout} {
                continue
            }
            set box ""
            foreach iterm [$upper_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                }
            }
            if {$box eq ""} {
                continue
            }
            $input disconnect
            $input connect $upper_net
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            puts [format "clock balance: %s clock at %.3f ns, its buffer moved up to the net %s" [$inst getName] $time [$upper_net getName]]
            incr moved
        }
        if {$moved == 0} {
            break
        }
    }
    detailed_placement
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            puts [format "clock balance: %s clock at %.3f ns" [$inst getName] \
                [clock_sinks::arrival clk_core [get_pins "[$inst getName]/A_CLK"] slow]]
        }
    }
}
