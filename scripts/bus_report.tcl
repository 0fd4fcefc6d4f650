# Long-bus report on a routed layout

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
package require csv

# Keep to two threads, since the timer gains little from more
set_thread_count 2

set def_file [file normalize [setting_from_env BUS_DEF $project_dir/build/pnr/6_final.def]]
set spef_file [setting_from_env BUS_SPEF [file rootname $def_file].spef]
set sdc_file [setting_from_env BUS_SDC [file rootname $def_file].sdc]
set plan_file [setting_from_env BUS_PLAN $project_dir/doc/bus_plan.csv]
set length_margin 1.25
set bus_min_bits 8

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "bus: MISS $text"
}

# Read the plan
# One row per stage of a bus. The width, station count and length repeat on
# every row of a bus and must agree.
foreach path [list $def_file $spef_file $sdc_file $plan_file] {
    if {![file exists $path]} {
        puts "bus: MISS input: $path does not exist"
        exit 1
    }
}
set plan [dict create]
set bus_order {}
set channel [open $plan_file]
set header {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    set fields [csv::split $line]
    if {$header eq ""} {
        set header $fields
        continue
    }
    if {[llength $fields] != [llength $header]} {
        puts "bus: MISS plan: cannot parse line: $line"
        exit 1
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key [string trim $value]
    }
    set bus [dict get $row bus]
    if {![dict exists $plan $bus]} {
        lappend bus_order $bus
        dict set plan $bus [dict create width [dict get $row width] stations [dict get $row stations] \
            length [dict get $row length_um] stages {}]
    }
    foreach key {width stations} {
        if {[dict get $plan $bus $key] ne [dict get $row $key]} {
            puts "bus: MISS plan: $bus has two values of $key"
            exit 1
        }
    }
    if {[dict get $plan $bus length] ne [dict get $row length_um]} {
        puts "bus: MISS plan: $bus has two planned lengths"
        exit 1
    }
    if {[dict get $row role] ni {source station}} {
        puts "bus: MISS plan: $bus stage role [dict get $row role] is neither source nor station"
        exit 1
    }
    dict with plan $bus {
        lappend stages [list [dict get $row role] [dict get $row select]]
    }
}
close $channel
puts "bus: plan $plan_file, [llength $bus_order] buses"

# Read the layout, libraries and parasitics
puts "bus: reading $def_file"
read_libraries
read_lefs
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "bus: reading $spef_file"
read_spef $spef_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Find the core from the rows
set core_x0 1e18
set core_y0 1e18
set core_x1 -1e18
set core_y1 -1e18
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set quarter_x [expr {($core_x1 - $core_x0) / 4.0}]
set quarter_y [expr {($core_y1 - $core_y0) / 4.0}]
puts [format "bus: core %.1f x %.1f um, a quarter is %.1f x %.1f um" [um [expr {$core_x1 - $core_x0}]] \
    [um [expr {$core_y1 - $core_y0}]] [um $quarter_x] [um $quarter_y]]

# Tell repeaters from logic by their Liberty cell
set repeater_masters [dict create]
proc is_repeater {master} {
    set name [$master getName]
    if {![dict exists $::repeater_masters $name]} {
        set cell [get_lib_cells -quiet $name]
        set flag 0
        if {[llength $cell] == 1} {
            set flag [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        }
        dict set ::repeater_masters $name $flag
    }
    return [dict get $::repeater_masters $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the routed graph of a net from its wire
# Nodes are wire points in x and y. Each path of the wire joins its points in
# order, and a point that falls inside another segment splits it, so that a
# branch starting mid-segment stays connected.
set wire_decoder [odb::dbWireDecoder]
proc wire_graph {net} {
    set wire [$net getWire]
    set segments {}
    set layers {}
    set points [dict create]
    if {$wire eq "NULL"} {
        return [list {} 0 {}]
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode in {0 1 2}} {
            set last {}
            set layer [[$decoder getLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        } elseif {$opcode in {4 5}} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points $point 1
            if {$last ne "" && $last ne $point} {
                lappend segments [list {*}$last {*}$point]
            }
            set last $point
        }
    }

    set graph [dict create]
    foreach point [dict keys $points] {
        dict set graph $point {}
    }
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set inside [list [list $x0 $y0] [list $x1 $y1]]
        foreach point [dict keys $points] {
            lassign $point x y
            if {($x == $x0 && $x == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1))
                    || ($y == $y0 && $y == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                lappend inside $point
            }
        }
        set inside [lsort -unique [lsort -integer -index 1 [lsort -integer -index 0 $inside]]]
        for {set i 1} {$i < [llength $inside]} {incr i} {
            lassign [lindex $inside [expr {$i - 1}]] ax ay
            lassign [lindex $inside $i] bx by
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            dict lappend graph [list $ax $ay] [list [list $bx $by] $length]
            dict lappend graph [list $bx $by] [list [list $ax $ay] $length]
        }
    }
    set total 0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $graph $total $layers]
}

# Node of the graph nearest to a pin
proc nearest_node {graph box} {
    set best {}
    set best_distance 1e18
    foreach node [dict keys $graph] {
        lassign $node x y
        set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
        if {$dx + $dy < $best_distance} {
            set best $node
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Distances along the wire from one node to every other
proc wire_distances {graph start} {
    set distance [dict create $start 0]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set here [dict get $distance $node]
        foreach edge [dict get $graph $node] {
            lassign $edge next length
            set reach [expr {$here + $length}]
            if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
                dict set distance $next $reach
                lappend queue $next
            }
        }
    }
    return $distance
}

# Follow one bit from its driver through its repeaters
# Returns the routed path to the farthest sink, the wire in all its nets, the
# repeater count, the layers, and the box of its driver and final sinks.
proc trace_bit {net} {
    lassign [wire_graph $net] graph wire layers
    set driver [driver_of $net]
    set distances {}
    if {$driver ne "NULL" && [dict size $graph] > 0} {
        set start [nearest_node $graph [$driver getBBox]]
        set distances [wire_distances $graph $start]
    }
    set farthest 0
    set repeaters 0
    set box {}
    if {$driver ne "NULL"} {
        set box [box_centre [$driver getBBox]]
        lappend box {*}$box
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
            continue
        }
        set reach 0
        if {[dict size $distances] > 0} {
            set node [nearest_node $graph [$iterm getBBox]]
            if {[dict exists $distances $node]} {
                set reach [dict get $distances $node]
            }
        }
        set inst [$iterm getInst]
        set onward_net NULL
        if {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set onward_net [$output getNet]
                }
            }
        }
        if {$onward_net ne "NULL"} {
            lassign [trace_bit $onward_net] onward_path onward_wire onward_repeaters onward_layers onward_box
            set reach [expr {$reach + $onward_path}]
            set wire [expr {$wire + $onward_wire}]
            set repeaters [expr {$repeaters + 1 + $onward_repeaters}]
            foreach layer $onward_layers {
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
            set corners [list [lrange $onward_box 0 1] [lrange $onward_box 2 3]]
        } else {
            set corners [list [box_centre [$iterm getBBox]]]
        }
        foreach corner $corners {
            lassign $corner x y
            if {$box eq ""} {
                set box [list $x $y $x $y]
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        set farthest [expr {max($farthest, $reach)}]
    }
    return [list $farthest $wire $repeaters $layers $box]
}

# Find the nets of a stage by net name or by instance pin
proc stage_nets {select} {
    set kind [lindex [split $select :] 0]
    set pattern [join [lrange [split $select :] 1 end] :]
    set found {}
    if {$kind eq "net"} {
        foreach net [$::block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [regexp -- $pattern [plain [$net getName]]]
                    && [$net getITermCount] > 1} {
                lappend found $net
            }
        }
    } elseif {$kind eq "pin"} {
        foreach inst [$::block getInsts] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [regexp -- $pattern "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]
                        && [$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1} {
                    lappend found $net
                }
            }
        }
    } else {
        error "selector $select is neither net: nor pin:"
    }
    return [lsort -unique $found]
}

# Worst setup slack of the paths through a set of nets
proc worst_slack {nets} {
    set names {}
    foreach net $nets {
        lappend names [string map {[ \[ ] \]} [plain [$net getName]]]
    }
    set sta_nets [get_nets -quiet $names]
    if {[llength $sta_nets] != [llength $names]} {
        miss "the timer finds [llength $sta_nets] of [llength $names] nets of one bus"
    }
    if {[llength $sta_nets] == 0} {
        return ""
    }
    set worst ""
    foreach path_end [find_timing_paths -through $sta_nets -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Measure every planned bus
set planned_nets [dict create]
set results {}
foreach bus $bus_order {
    set entry [dict get $plan $bus]
    set bus_nets {}
    set mean_sum 0.0
    set longest 0.0
    set repeaters 0
    set layers {}
    set stations_found 0
    set empty_stage 0
    foreach stage [dict get $entry stages] {
        lassign $stage role select
        set nets [stage_nets $select]
        if {[llength $nets] == 0} {
            miss "$bus: no net matches $select"
            set empty_stage 1
            continue
        }
        set path_sum 0.0
        set wire_sum 0.0
        set stage_longest 0.0
        set registered 1
        foreach net $nets {
            dict set planned_nets [$net getId] $bus
            lassign [trace_bit $net] path wire count net_layers
            set path [um $path]
            set path_sum [expr {$path_sum + $path}]
            set stage_longest [expr {max($stage_longest, $path)}]
            set wire_sum [expr {$wire_sum + [um $wire]}]
            incr repeaters $count
            foreach layer $net_layers {
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
                set registered 0
            }
        }
        if {$role eq "station" && $registered} {
            incr stations_found
        }
        set mean_sum [expr {$mean_sum + $path_sum / [llength $nets]}]
        set longest [expr {max($longest, $stage_longest)}]
        lappend bus_nets {*}$nets
        puts [format "bus: %-22s %-7s %4d nets, mean %7.1f um, longest %7.1f um, wire %7.1f um a net  %s" $bus \
            $role [llength $nets] [expr {$path_sum / [llength $nets]}] $stage_longest \
            [expr {$wire_sum / [llength $nets]}] $select]
    }
    if {[llength $bus_nets] == 0} {
        lappend results [list $bus 0 [dict get $entry width] [dict get $entry stations] 0 0.0 \
            [dict get $entry length] 0.0 {} 0 "" "not found"]
        continue
    }
    set slack [worst_slack $bus_nets]
    set verdict ok
    if {$empty_stage} {
        set verdict "stage not found"
    } elseif {$slack eq ""} {
        set verdict "no timed path"
        miss "$bus: no timed path runs through its nets"
    } elseif {$slack < 0} {
        set verdict "negative slack"
        miss [format "%s: worst stage slack %.3f ns" $bus $slack]
    }
    if {$mean_sum > $length_margin * [dict get $entry length]} {
        set verdict "too long"
        miss [format "%s: mean routed length %.1f um exceeds the planned %s um by more than %.0f%%" $bus $mean_sum \
            [dict get $entry length] [expr {($length_margin - 1) * 100}]]
    }
    if {$stations_found != [dict get $entry stations]} {
        set verdict "stations"
        miss "$bus: $stations_found register stations found, [dict get $entry stations] planned"
    }
    set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    set layers [lsort -command [list apply {{order a b} {expr {[lsearch $order $a] - [lsearch $order $b]}}} $order] $layers]
    lappend results [list $bus [llength $bus_nets] [dict get $entry width] [dict get $entry stations] $stations_found \
        $mean_sum [dict get $entry length] $longest $layers $repeaters $slack $verdict]
}

# Look for long buses that the plan leaves out
# Named nets are grouped by their name without indices. A group of at least
# bus_min_bits nets counts as a long bus when half of its bits or more, each
# followed through its repeaters, span more than a quarter of the core in x or
# y. A few long bits of a wide register are single nets, not a bus.
puts "bus: looking for long buses outside the plan"
set groups [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [plain [$net getName]]
    if {![regexp {\[\d+\]$} $name]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
        continue
    }
    dict lappend groups [regsub -all {\[\d+\]} $name {}] $net
}
set unplanned {}
dict for {base nets} $groups {
    if {[llength $nets] < $bus_min_bits} {
        continue
    }
    set long 0
    set span_x 0
    set span_y 0
    set covered 0
    foreach net $nets {
        if {[dict exists $planned_nets [$net getId]]} {
            incr covered
        }
    }
    if {$covered == [llength $nets]} {
        continue
    }
    foreach net $nets {
        lassign [trace_bit $net] path wire count layers box
        if {$box eq ""} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set span_x [expr {max($span_x, $x1 - $x0)}]
        set span_y [expr {max($span_y, $y1 - $y0)}]
        if {$x1 - $x0 > $quarter_x || $y1 - $y0 > $quarter_y} {
            incr long
        }
    }
    if {2 * $long >= [llength $nets]} {
        lappend unplanned [list $base [llength $nets] $long [um $span_x] [um $span_y]]
        miss [format "%s: %d of %d bits span more than a quarter of the core (%.0f x %.0f um), not in the plan" \
            $base $long [llength $nets] [um $span_x] [um $span_y]]
    }
}

# Print the table
set columns {bus nets width stations found mean_um plan_um longest_um layers repeaters slack_ns verdict}
set line [format "%-22s %5s %5s %8s %5s %8s %7s %10s %-34s %9s %8s %s" {*}$columns]
puts ""
puts $line
puts [string repeat - [string length $line]]
foreach result $results {
    lassign $result bus count width stations found mean planned longest layers repeaters slack verdict
    set slack_text [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    puts [format "%-22s %5d %5s %8s %5d %8.1f %7s %10.1f %-34s %9d %8s %s" $bus $count $width $stations $found \
        $mean $planned $longest [join $layers ,] $repeaters $slack_text $verdict]
}
foreach group $unplanned {
    lassign $group base count long span_x span_y
    puts [format "%-22s %5d  unplanned, %d bits longer than a quarter of the core, span %.0f x %.0f um" \
        [lindex [split $base .] end] $count $long $span_x $span_y]
}
puts ""

if {[llength $misses] > 0} {
    puts "bus: FAIL, [llength $misses] misses"
    exit 1
}
puts "bus: PASS, [llength $results] buses within the plan"
