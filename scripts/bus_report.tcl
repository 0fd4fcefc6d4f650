# Long-bus report on a routed layout
# Prints its report on standard output and writes no file; it exits with 1
# when any bus misses its plan or when any input or plan line cannot be read.
# Each bus is judged by its longest bit against its planned length; the mean
# is printed for information (doc/bus_plan.rst, Routed report).

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow wire_paths.tcl]
package require csv

# Keep to two threads, since the timer gains little from more
set_thread_count 2

set def_file [file normalize [setting_from_env BUS_DEF $project_dir/build/pnr/6_final.def]]
set spef_file [setting_from_env BUS_SPEF [file rootname $def_file].spef]
set sdc_file [setting_from_env BUS_SDC [file rootname $def_file].sdc]
set plan_file [setting_from_env BUS_PLAN $project_dir/doc/bus_plan.csv]
set length_margin 1.25
set layout_run [setting_from_env BUS_RUN ""]
set layout_commit [setting_from_env BUS_COMMIT ""]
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
set plan_columns {bus width stations length_um layers spacing_um over_sram role select}
set channel [open $plan_file]
set header {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    set fields [csv::split $line]
    if {$header eq ""} {
        set header $fields
        foreach column $plan_columns {
            if {$column ni $header} {
                puts "bus: MISS plan: the header has no column $column: $line"
                exit 1
            }
        }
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
    foreach {column kind} {width integer stations integer length_um double spacing_um double} {
        if {![string is $kind -strict [dict get $row $column]] || [dict get $row $column] < 0} {
            puts "bus: MISS plan: $column of $bus is not a number: $line"
            exit 1
        }
    }
    if {$bus eq "" || [dict get $row select] eq "" || [dict get $row length_um] <= 0} {
        puts "bus: MISS plan: a row without a bus, a selector or a length: $line"
        exit 1
    }
    if {![dict exists $plan $bus]} {
        lappend bus_order $bus
        dict set plan $bus [dict create width [dict get $row width] stations [dict get $row stations] \
            length [dict get $row length_um] layers [dict get $row layers] spacing [dict get $row spacing_um] \
            over_sram [dict get $row over_sram] stages {}]
    }
    foreach key {width stations layers spacing over_sram} {
        set column [dict get {width width stations stations layers layers spacing spacing_um over_sram over_sram} $key]
        if {[dict get $plan $bus $key] ne [dict get $row $column]} {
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
if {[llength $bus_order] == 0} {
    puts "bus: MISS plan: $plan_file names no bus"
    exit 1
}
puts "bus: plan $plan_file, [llength $bus_order] buses"
if {$layout_run eq "" || $layout_commit eq ""} {
    puts "bus: MISS input: BUS_RUN and BUS_COMMIT must name the run and commit of the layout"
    exit 1
}
puts "bus: layout of commit $layout_commit (run $layout_run)"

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
set sram_pin_margin [expr {round(5.0 * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {[$box xMin] + $sram_pin_margin}] [expr {[$box yMin] + $sram_pin_margin}] \
            [expr {[$box xMax] - $sram_pin_margin}] [expr {[$box yMax] - $sram_pin_margin}]]
    }
}
puts "bus: [llength $sram_boxes] SRAMs"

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
        # Each corner's library gives a cell of the name, and any of them serves
        set cell [lindex [get_lib_cells -quiet $name] 0]
        set flag 0
        if {$cell ne ""} {
            set flag [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        }
        dict set ::repeater_masters $name $flag
    }
    return [dict get $::repeater_masters $name]
}

# Tell the scan path's inputs from the word's own sinks
# A bus bit's register also drives its scan successor, which the chain order
# places by the clock tree and not by the bus. That hop, and any buffer that
# serves it alone, sets none of the bit's length.
proc is_scan_input {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
        return 1
    }
    if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return 1
    }
    return [expr {[string match scan_out_mux_* [$inst getName]] && $pin eq "A1"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Build the routed graph of a net with its wire totals
proc wire_graph {net} {
    lassign [wire_segments $net] segments points
    set graph [segment_graph $segments $points]
    set layers {}
    set total 0
    set over_sram [dict create]
    set by_layer [dict create]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1 layer
        if {$layer ni $layers} {
            lappend layers $layer
        }
        incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict incr by_layer $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set over [over_sram_length $x0 $y0 $x1 $y1]
        if {$over > 0} {
            dict incr over_sram $layer $over
        }
    }
    return [list $graph $total $layers $over_sram $by_layer]
}

# Length of a straight segment that lies over an SRAM
# The SRAM's box is taken in by sram_pin_margin on every side, so that the
# Metal2 stubs to its pins, which lie inside the macro's edge, do not count.
proc over_sram_length {x0 y0 x1 y1} {
    set length 0
    foreach box $::sram_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
            incr length [expr {max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
        } elseif {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
            incr length [expr {max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
        }
    }
    return $length
}

proc add_lengths {total more} {
    dict for {key value} $more {
        dict incr total $key $value
    }
    return $total
}

# Follow one bit from its driver through its repeaters
# Returns the routed path to the farthest sink, the wire in all its nets, the
# repeater count, the layers, the box of its driver and final sinks, the wire
# over SRAMs by layer, the longest run between repeaters and the centres of
# the driver and of the final sinks.
proc trace_bit {net} {
    lassign [wire_graph $net] graph wire layers over_sram by_layer
    set driver [driver_of $net]
    set distances {}
    if {$driver ne "NULL" && [dict size $graph] > 0} {
        set start [nearest_node $graph [$driver getBBox]]
        set distances [wire_distances $graph $start]
    }
    set farthest 0
    set local_run 0
    set longest_run 0
    set repeaters 0
    set box {}
    set driver_centre {}
    set sink_centres {}
    if {$driver ne "NULL"} {
        set driver_centre [box_centre [$driver getBBox]]
        set box [list {*}$driver_centre {*}$driver_centre]
    }
    set functional 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [is_scan_input $iterm]} {
            continue
        }
        set reach 0
        if {[dict size $distances] > 0} {
            set node [nearest_node $graph [$iterm getBBox]]
            if {[dict exists $distances $node]} {
                set reach [dict get $distances $node]
            }
        }
        set local_run [expr {max($local_run, $reach)}]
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
            lassign [trace_bit $onward_net] onward_path onward_wire onward_repeaters onward_layers onward_box \
                onward_over onward_run onward_driver onward_sinks onward_by_layer onward_functional
            if {!$onward_functional} {
                continue
            }
            set reach [expr {$reach + $onward_path}]
            set wire [expr {$wire + $onward_wire}]
            set repeaters [expr {$repeaters + 1 + $onward_repeaters}]
            foreach layer $onward_layers {
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
            set over_sram [add_lengths $over_sram $onward_over]
            set by_layer [add_lengths $by_layer $onward_by_layer]
            set longest_run [expr {max($longest_run, $onward_run)}]
            lappend sink_centres {*}$onward_sinks
            set corners [list [lrange $onward_box 0 1] [lrange $onward_box 2 3]]
        } else {
            lappend sink_centres [box_centre [$iterm getBBox]]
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
        set functional 1
    }
    set longest_run [expr {max($longest_run, $local_run)}]
    return [list $farthest $wire $repeaters $layers $box $over_sram $longest_run $driver_centre $sink_centres \
        $by_layer $functional]
}

proc centroid {points} {
    if {[llength $points] == 0} {
        return {}
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc point_text {point} {
    if {$point eq ""} {
        return "?"
    }
    return [format "(%.0f, %.0f)" [um [lindex $point 0]] [um [lindex $point 1]]]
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
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_sort {layers} {
    return [lsort -command [list apply {{order a b} {expr {[lsearch $order $a] - [lsearch $order $b]}}} \
        $::layer_order] $layers]
}

set planned_nets [dict create]
set results {}
set layer_results {}
foreach bus $bus_order {
    set entry [dict get $plan $bus]
    set bus_nets {}
    set mean_sum 0.0
    set longest 0.0
    set longest_nets {}
    set longest_run 0.0
    set repeaters 0
    set layers {}
    set over_sram [dict create]
    set by_layer [dict create]
    set stations_found 0
    set bits ""
    set empty_stage 0
    set source_end {}
    set sink_end {}
    set stage_slacks {}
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
        set stage_longest_net ""
        set registered 1
        set drivers {}
        set sinks {}
        foreach net $nets {
            dict set planned_nets [$net getId] $bus
            lassign [trace_bit $net] path wire count net_layers box net_over run driver_centre sink_centres \
                net_by_layer
            set by_layer [add_lengths $by_layer $net_by_layer]
            set path [um $path]
            set path_sum [expr {$path_sum + $path}]
            if {$stage_longest_net eq "" || $path > $stage_longest} {
                set stage_longest $path
                set stage_longest_net [plain [$net getName]]
            }
            set longest_run [expr {max($longest_run, [um $run])}]
            set wire_sum [expr {$wire_sum + [um $wire]}]
            incr repeaters $count
            foreach layer $net_layers {
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
            set over_sram [add_lengths $over_sram $net_over]
            if {$driver_centre ne ""} {
                lappend drivers $driver_centre
            }
            lappend sinks {*}$sink_centres
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
                set registered 0
            }
        }
        if {$source_end eq ""} {
            set source_end [centroid $drivers]
        }
        set sink_end [centroid $sinks]
        if {$role eq "station" && $registered} {
            incr stations_found
        }
        if {$bits eq ""} {
            set bits [llength $nets]
        }
        set stage_slack [worst_slack $nets]
        lappend stage_slacks $stage_slack
        set mean_sum [expr {$mean_sum + $path_sum / [llength $nets]}]
        # A bit crosses every stage of its bus once, and the planned length
        # adds the stages, so the longest bit adds each stage's longest net.
        set longest [expr {$longest + $stage_longest}]
        lappend longest_nets $stage_longest_net
        lappend bus_nets {*}$nets
        puts [format "bus: %-22s %-7s %4d nets, mean %7.1f um, longest %7.1f um (%s), wire %7.1f um a net, slack %s ns  %s" \
            $bus $role [llength $nets] [expr {$path_sum / [llength $nets]}] $stage_longest $stage_longest_net \
            [expr {$wire_sum / [llength $nets]}] [expr {$stage_slack eq "" ? "-" : [format %.3f $stage_slack]}] $select]
    }
    set layers [layer_sort $layers]
    set planned_layers [layer_sort [split [dict get $entry layers]]]
    set unplanned {}
    set unused {}
    foreach layer $layers {
        if {$layer ni $planned_layers} {
            lappend unplanned $layer
        }
    }
    foreach layer $planned_layers {
        if {$layer ni $layers} {
            lappend unused $layer
        }
    }
    set over_text {}
    foreach layer [layer_sort [dict keys $over_sram]] {
        lappend over_text [format "%s %.0f" $layer [um [dict get $over_sram $layer]]]
    }
    set total_wire 0
    dict for {layer length} $by_layer {
        incr total_wire $length
    }
    set share_text {}
    foreach layer [layer_sort [dict keys $by_layer]] {
        lappend share_text [format "%s %.0f%%" $layer [expr {100.0 * [dict get $by_layer $layer] / max($total_wire, 1)}]]
    }
    lappend layer_results [list $bus $planned_layers $layers $unplanned $unused $over_text $share_text]
    if {[llength $bus_nets] == 0} {
        lappend results [list $bus 0 [dict get $entry width] [dict get $entry stations] 0 0.0 \
            [dict get $entry length] 0.0 0 "" "not found" 0.0 [dict get $entry spacing] ? ?]
        continue
    }
    set slack {}
    foreach stage_slack $stage_slacks {
        if {$stage_slack ne "" && ($slack eq "" || $stage_slack < $slack)} {
            set slack $stage_slack
        }
    }
    set verdicts {}
    if {$empty_stage} {
        lappend verdicts "stage not found"
    } elseif {$slack eq "" || "" in $stage_slacks} {
        lappend verdicts "no timed path"
        miss "$bus: no timed path runs through the nets of a stage"
    } elseif {$slack < 0} {
        lappend verdicts "negative slack"
        miss [format "%s: worst stage slack %.3f ns" $bus $slack]
    }
    # The planned length bounds the route of every bit, so the longest bit is
    # judged; the mean is printed for information only.
    if {$longest > $length_margin * [dict get $entry length]} {
        lappend verdicts "too long"
        miss [format "%s: longest bit %.1f um (%s) exceeds the planned %s um by more than %.0f%%" $bus $longest \
            [join $longest_nets " + "] [dict get $entry length] [expr {($length_margin - 1) * 100}]]
    }
    if {$stations_found != [dict get $entry stations]} {
        lappend verdicts "stations"
        miss "$bus: $stations_found register stations found, [dict get $entry stations] planned"
    }
    if {$longest_run > [dict get $entry spacing]} {
        lappend verdicts "spacing"
        miss [format "%s: %.0f um of wire between repeaters, the plan allows %s um" $bus $longest_run \
            [dict get $entry spacing]]
    }

    # Check that a wide word runs along the SRAM strips on its planned layer
    # The words leave their SRAMs on Metal2 at the strip's pin edge and run
    # along the strip in its channel, where Metal5 is the horizontal layer that
    # the plan keeps for them, so Metal5 must carry more of the word than any
    # other layer. Metal1 to Metal4 are blocked over the SRAMs, so a wire over
    # one on another layer means a broken obstruction.
    set strip_layer [dict get $entry over_sram]
    if {$strip_layer ne ""} {
        set strip_wire [expr {[dict exists $by_layer $strip_layer] ? [dict get $by_layer $strip_layer] : 0}]
        set widest $strip_layer
        dict for {layer length} $by_layer {
            if {$length > $strip_wire} {
                set widest $layer
            }
        }
        set elsewhere 0
        dict for {layer length} $over_sram {
            if {$layer ne $strip_layer} {
                incr elsewhere $length
            }
        }
        if {$widest ne $strip_layer || $elsewhere > 0} {
            lappend verdicts "strip layer"
            miss [format "%s: %.0f um on %s along the strips, more on %s; %.0f um over the SRAMs off %s" \
                $bus [um $strip_wire] $strip_layer $widest [um $elsewhere] $strip_layer]
        }
    }
    lappend results [list $bus $bits [dict get $entry width] [dict get $entry stations] $stations_found \
        $mean_sum [dict get $entry length] $longest $repeaters $slack \
        [expr {[llength $verdicts] ? [join $verdicts ", "] : "ok"}] $longest_run [dict get $entry spacing] \
        [point_text $source_end] [point_text $sink_end]]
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

# Measure the signal wire over the SRAMs on the whole layout
# This gives the planned crossings their context: how much of any net runs
# over the rows, and on which layers.
set all_over [dict create]
set crossing_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    $wire_decoder begin [$net getWire]
    set last {}
    set last_layer {}
    set net_over 0
    while {1} {
        set opcode [$wire_decoder next]
        if {$opcode == 12} {
            break
        }
        if {$opcode in {0 1 2}} {
            set last {}
        } elseif {$opcode in {4 5}} {
            set layer [[$wire_decoder getLayer] getName]
            set point [lrange [$wire_decoder getPoint] 0 1]
            if {$last ne "" && $layer eq $last_layer} {
                set over [over_sram_length {*}$last {*}$point]
                if {$over > 0} {
                    dict incr all_over $layer $over
                    incr net_over $over
                }
            }
            set last $point
            set last_layer $layer
        }
    }
    if {$net_over > 0} {
        incr crossing_nets
    }
}
set all_over_text {}
foreach layer [layer_sort [dict keys $all_over]] {
    lappend all_over_text [format "%s %.0f um" $layer [um [dict get $all_over $layer]]]
}
puts "bus: signal wire over the SRAMs on the whole layout: [expr {[llength $all_over_text] ? [join $all_over_text {, }] : {none}}]\
    in $crossing_nets nets"

# Print the tables
puts ""
puts "Long buses of the layout of commit $layout_commit (run $layout_run), $def_file"
puts "The longest bit adds the longest net of each stage and must lie within the bound, the planned length, plus\
    [expr {round(($length_margin - 1) * 100)}]% (limit_um); the mean is for information. slack_ns is the worst stage slack."
set columns {bus bits width stations found mean_um longest_um bound_um limit_um run_um spacing_um repeaters slack_ns \
    source sink verdict}
set line [format "%-22s %5s %5s %8s %5s %8s %10s %8s %8s %7s %10s %9s %8s %-12s %-12s %s" {*}$columns]
puts $line
puts [string repeat - [string length $line]]
foreach result $results {
    lassign $result bus count width stations found mean planned longest repeaters slack verdict run spacing \
        source sink
    set slack_text [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    puts [format "%-22s %5d %5s %8s %5d %8.1f %10.1f %8s %8.0f %7.0f %10s %9d %8s %-12s %-12s %s" $bus $count $width \
        $stations $found $mean $longest $planned [expr {$length_margin * $planned}] $run $spacing $repeaters \
        $slack_text $source $sink $verdict]
}
foreach group $unplanned {
    lassign $group base count long span_x span_y
    puts [format "%-22s %5d  unplanned, %d bits longer than a quarter of the core, span %.0f x %.0f um" \
        [lindex [split $base .] end] $count $long $span_x $span_y]
}
puts ""
set line [format "%-22s %-16s %-34s %-22s %-14s %-22s %s" bus planned_layers found_layers unplanned unused over_sram_um \
    wire_by_layer]
puts $line
puts [string repeat - [string length $line]]
foreach result $layer_results {
    lassign $result bus planned found unplanned unused over shares
    puts [format "%-22s %-16s %-34s %-22s %-14s %-22s %s" $bus [join $planned ,] [join $found ,] \
        [expr {[llength $unplanned] ? [join $unplanned ,] : "-"}] [expr {[llength $unused] ? [join $unused ,] : "-"}] \
        [expr {[llength $over] ? [join $over {, }] : "none"}] [join $shares {, }]]
}
puts ""

if {[llength $misses] > 0} {
    puts "bus: FAIL, [llength $misses] misses, layout of commit $layout_commit (run $layout_run)"
    exit 1
}
puts "bus: PASS, [llength $results] buses within the plan, layout of commit $layout_commit (run $layout_run)"
