# Clock arrival at every sink, by clock, tree and class
#
# Sourced by scripts/check_clock_trees.tcl on the routed, extracted layout and
# by the layout flow to read a tree as it is built. The timer must have the
# design linked, the constraints of one mode read and the clocks propagated.
#
# A sink is the clock pin of a register or latch, or the clock pin of an SRAM.
# The clock gates' own clock pins and the clock muxes are not sinks: they are
# nodes of the tree. For each sink the walk up its clock net, through buffers,
# inverters and clock gates, gives:
#   tree   the root that feeds it: the clk_core pad or one of the clock muxes
#          (pix_clk, ring_clk, valve_div), named by the clock it carries in
#          func mode
#   class  sram (an SRAM clock pin), divider (a register whose output
#          feeds a clock mux, the root of the tree below it), gated (behind
#          a clock gate) or ungated
# The arrival of a sink is that of the rising edge of its clock at the pin,
# midway between the early and late arrival of one corner. The constraints'
# derates of 0.95 and 1.05 make early and late differ; their mean is the
# nominal arrival, which is what the skew between two registers is built from.

namespace eval clock_sinks {
    variable tree_of_net [dict create]
    variable mux_trees [dict create u_pix_clk_mux pix_clk u_ring_clk_mux ring_clk u_valve_clk_mux valve_div]
}

# Cell name of an instance pin's cell
proc clock_sinks::cell_of {pin} {
    get_property [get_cells -of_objects $pin] ref_name
}

# The driving pin of the net on a pin, or "" at a port
proc clock_sinks::driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return $other
    }
    return ""
}

# Walk up from a clock pin: returns {tree gated}
# Every net passed on the way is remembered with its own answer, so that the
# walks of later sinks stop where they meet a known net. A net is gated when a
# clock gate lies between it and the root.
proc clock_sinks::walk {pin} {
    variable tree_of_net
    variable mux_trees
    set path {}
    set flags {}
    set current $pin
    set result ""
    for {set depth 0} {$depth < 200 && $result eq ""} {incr depth} {
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} {
            set result {unconnected 0}
            break
        }
        set net_name [get_full_name $net]
        if {[dict exists $tree_of_net $net_name]} {
            set result [dict get $tree_of_net $net_name]
            break
        }
        lappend path $net_name
        lappend flags 0
        set driver [driver $current]
        if {$driver eq ""} {
            set result {port 0}
            break
        }
        set cell [cell_of $driver]
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {[string match sg13g2_IOPad* $cell]} {
            set result [list [string map {u_pad_ {}} [lindex [split $inst .] end]] 0]
            break
        }
        dict for {pattern tree} $mux_trees {
            if {[string match *${pattern}* $inst]} {
                set result [list $tree 0]
            }
        }
        if {$result ne ""} {
            break
        }
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]
                || [string match sg13g2_dlygate* $cell]} {
            set current [get_pins $inst/A]
            continue
        }
        if {[string match sg13g2_*lgcp* $cell]} {
            set flags [lrepeat [llength $path] 1]
            set current [get_pins $inst/CLK]
            continue
        }
        set result [list "driver:$cell" 0]
    }
    if {$result eq ""} {
        set result {deep 0}
    }
    lassign $result tree top_gated
    foreach name $path flag $flags {
        dict set tree_of_net $name [list $tree [expr {$flag || $top_gated}]]
    }
    if {![llength $path]} {
        return $result
    }
    return [dict get $tree_of_net [lindex $path 0]]
}

# A register whose output feeds a clock mux is a clock divider: its clock
# pin is a sink of the tree above it, and its output the root of the tree
# below the mux
proc clock_sinks::is_divider {pin} {
    variable mux_trees
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach output [get_pins -quiet $inst/* -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_inst [get_full_name [get_cells -of_objects $load]]
            dict for {pattern tree} $mux_trees {
                if {[string match *${pattern}* $load_inst]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Sinks of the design: a dict of pin name to {pin class}
proc clock_sinks::sinks {} {
    set found [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [cell_of $pin]
        if {[string match sg13g2_*lgcp* $cell]} {
            continue
        }
        dict set found [get_full_name $pin] [list $pin [expr {[is_divider $pin] ? "divider" : "register"}]]
    }
    foreach inst [get_cells -quiet -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -quiet [get_full_name $inst]/A_CLK] {
            dict set found [get_full_name $pin] [list $pin sram]
        }
    }
    return $found
}

# Rising-edge arrival of clock $clock at a pin at scene $scene: the mean of
# early and late, or "" when the clock does not reach the pin
proc clock_sinks::arrival {clock pin scene} {
    set words [list -digits 6 $pin]
    if {$scene ne ""} {
        set words [list -scene $scene {*}$words]
    }
    # The timer's capture runs its body in a scope of its own, so the body
    # carries its words, not references to variables here
    with_output_to_variable text [list report_arrival {*}$words]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
            && ![regexp "\\($clock \\^\\) r --+:--+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Measure every sink: a list of {pin_name clock tree class arrival}
# Pins with no clock are listed with clock "none".
proc clock_sinks::measure {{scene ""}} {
    set rows {}
    dict for {name entry} [sinks] {
        lassign $entry pin kind
        lassign [walk $pin] tree gated
        set class [expr {$kind in {sram divider} ? $kind : ($gated ? "gated" : "ungated")}]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            lappend rows [list $name none $tree $class ""]
            continue
        }
        foreach clock $clocks {
            set clock_name [get_name $clock]
            lappend rows [list $name $clock_name $tree $class [arrival $clock_name $pin $scene]]
        }
    }
    return $rows
}

# Figures of a list of arrivals: {count min mean max}
proc clock_sinks::figures {values} {
    if {![llength $values]} {
        return {0 {} {} {}}
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}
