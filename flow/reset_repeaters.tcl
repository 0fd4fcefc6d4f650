# Repeaters of the rst_n net, sized for their load
#
# Slew repair at placement buffers the rst_n net from the pad at the south
# edge to the reset muxes and synchronizers of u_clk_rst (near x 860 to 1,060,
# y 1,690 to 1,950) and on to the valve reset mux by the valve pads. In the
# layouts of R19 and R21 it left a chain of 21 to 22
# buffers, about 140 um apart on the last leg, most of them buf_16 each
# driving some 40 fF, and the path took 6.7 to 6.9 ns of its 7.0 ns bound.
#
# This step takes those buffers out and puts in one chain for each group of
# loads: up to max_fanout loads within reset_group_radius of each other
# form a group. From
# the pad, or from the last repeater of a nearer group, a chain of
# reset_repeater_cell runs to the group's height and then across to its
# centre, one repeater every reset_repeater_spacing, with the last one at
# the centre driving the group; a chain from the pad starts with a repeater
# reset_pad_reach from it, inside the core. The chains' cells and nets are
# kept from the later repairs (set_dont_touch), which in run R22
# strung 13 buffers along them again although the path had 4 ns to spare
# at the placement estimate.

set reset_repeater_cell sg13g2_buf_8
set reset_repeater_spacing 600.0
set reset_group_radius 300.0
set reset_pad_reach 150.0

proc reset_um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc reset_centre {inst} {
    set box [$inst getBBox]
    list [reset_um [expr {([$box xMin] + [$box xMax]) / 2}]] [reset_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers of the tree below a net, and the pins of its other loads
proc reset_tree {net buffers_name loads_name} {
    upvar 1 $buffers_name buffers $loads_name loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            reset_tree [[$inst findITerm X] getNet] buffers loads
        } else {
            lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[reset_centre $inst]]
        }
    }
}

proc rebuffer_reset {pad_name} {
    set block [ord::get_db_block]
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
        error "reset repeaters: no pad $pad_name"
    }
    set net [[$pad findITerm p2c] getNet]
    set buffers {}
    set loads {}
    reset_tree $net buffers loads
    if {![llength $loads]} {
        error "reset repeaters: $pad_name drives no load"
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "reset repeaters: $pad_name: [llength $buffers] buffers taken out, [llength $loads] loads"

    # Groups of loads, the nearest to the pad first
    lassign [reset_centre $pad] pad_x pad_y
    set loads [lsort -real -index 0 [lmap load $loads {
        lassign $load pin x y
        list [expr {abs($x - $pad_x) + abs($y - $pad_y)}] $pin $x $y
    }]]
    set groups {}
    foreach load $loads {
        lassign $load distance pin x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_x group_y pins
            if {abs($x - $group_x) + abs($y - $group_y) <= $::reset_group_radius
                    && [llength [lindex $groups $index 2]] < $::max_fanout} {
                lappend pins $pin
                set count [llength $pins]
                set group_x [expr {$group_x + ($x - $group_x) / $count}]
                set group_y [expr {$group_y + ($y - $group_y) / $count}]
                lset groups $index [list $group_x $group_y $pins]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }

    # One chain a group, the nearest group first. A chain starts at the
    # nearest anchor: the pad, or the last repeater of a group already
    # served, whose output net then takes the group's loads. From there it
    # runs up or down to the group's height and then across.
    set anchors [list [list $pad_x $pad_y $net]]
    set added 0
    set made_nets [list [$net getName]]
    set made_cells {}
    foreach group $groups {
        lassign $group group_x group_y pins
        set best ""
        foreach anchor $anchors {
            lassign $anchor anchor_x anchor_y anchor_net
            set gap [expr {abs($group_x - $anchor_x) + abs($group_y - $anchor_y)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $anchor_x $anchor_y $anchor_net]
            }
        }
        lassign $best length from_x from_y from_net
        if {$from_net ne $net} {
            foreach pin $pins {
                lassign [split $pin /] inst_name pin_name
                set iterm [[$block findInst $inst_name] findITerm $pin_name]
                $iterm disconnect
                $iterm connect $from_net
            }
        }
        # Distances along the way from the anchor: the group's centre, then
        # back towards the anchor one spacing apart; from the pad, the first
        # repeater stands just inside the core, reset_pad_reach from it
        set from_pad [expr {$from_net eq $net}]
        set distances [list $length]
        for {set step 1} {1} {incr step} {
            set back [expr {$length - $step * $::reset_repeater_spacing}]
            if {$back < ($from_pad ? $::reset_pad_reach : 0.5 * $::reset_repeater_spacing)} {
                break
            }
            lappend distances $back
        }
        if {$from_pad && [lindex $distances end] > $::reset_pad_reach + 0.5 * $::reset_repeater_spacing} {
            lappend distances $::reset_pad_reach
        }
        set leg_y [expr {abs($group_y - $from_y)}]
        set points {}
        foreach distance $distances {
            if {$distance <= $leg_y} {
                lappend points [list $from_x [expr {$from_y + ($group_y > $from_y ? $distance : -$distance)}]]
            } else {
                lappend points [list [expr {$from_x + ($group_x > $from_x ? 1 : -1) * ($distance - $leg_y)}] $group_y]
            }
        }
        set load_pins [get_pins $pins]
        set last_net ""
        set chain_nets {}
        foreach point $points {
            insert_buffer -buffer_cell $::reset_repeater_cell -load_pins $load_pins -location $point \
                -buffer_name reset_repeater -net_name reset_repeater_net
            # The new buffer is the one whose output now drives the loads
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]]
            if {$last_net eq ""} {
                set last_net [$block findNet [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]]
            }
            lappend chain_nets [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
            lappend made_cells [get_full_name $driver]
            set load_pins [get_pins [get_full_name $driver]/A]
            incr added
        }
        lappend anchors [list $group_x $group_y $last_net]
        lappend made_nets {*}$chain_nets
        puts [format "reset repeaters: %d loads at (%.0f, %.0f), %.0f um from (%.0f, %.0f), %d repeaters" \
            [llength $pins] $group_x $group_y $length $from_x $from_y [llength $points]]
    }
    # Keep the chains as built: the repairs would otherwise string buffers
    # along them again
    set_dont_touch [get_nets $made_nets]
    set_dont_touch [get_cells $made_cells]
    return $added
}
