# Floorplan and scan check on a placed DEF

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/scan.tcl

set utilization_target 47.0
set utilization_tolerance 0.5
set channel_depth 40.0
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Distance of a clock gate from the centre of its bank, Manhattan
set gate_reach 100.0

# Read the open items
# An item listed in signoff/pending as floorplan_ITEM is still judged and
# printed, but reported as open with its listed reason instead of failing,
# as the sign-off command treats its own pending rows.
set pending_items {}
set pending_file [file join $project_dir signoff pending]
if {[file exists $pending_file]} {
    set pending_stream [open $pending_file]
    foreach line [split [read $pending_stream] "\n"] {
        if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> item reason]} {
            dict set pending_items $item $reason
        }
    }
    close $pending_stream
}

set misses 0
set open_items 0
proc verdict {item ok detail} {
    global misses open_items pending_items
    if {$ok} {
        puts "check: PASS $item: $detail"
        if {[dict exists $pending_items $item]} {
            puts "check: MISS $item: passes but is still listed in signoff/pending"
            incr misses
        }
    } elseif {[dict exists $pending_items $item]} {
        puts "check: OPEN $item: $detail \[pending: [dict get $pending_items $item]\]"
        incr open_items
    } else {
        puts "check: MISS $item: $detail"
        incr misses
    }
}

# Read the layout
set placed_def [setting_from_env PLACED_DEF [setting_from_env CHECK_DEF ""]]
if {$placed_def eq "" || ![file exists $placed_def]} {
    puts "check: MISS input: no placed DEF in PLACED_DEF"
    exit 1
}
puts "check: reading $placed_def"
read_lefs
read_def $placed_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Split a CSV line, with double quotes around fields that hold commas
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    foreach char [split $line ""] {
        if {$char eq "\""} {
            set quoted [expr {!$quoted}]
        } elseif {$char eq "," && !$quoted} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields $field
    return $fields
}

proc box_centre_um {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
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
puts [format "check: core %.2f x %.2f um at (%.2f, %.2f)" [um [expr {$core_x1 - $core_x0}]] \
    [um [expr {$core_y1 - $core_y0}]] [um $core_x0] [um $core_y0]]

# Notch in database units
set notch_x0 [expr {$core_x0 + round($notch_left * $dbu)}]
set notch_y0 $core_y0
set notch_x1 $core_x1
set notch_y1 [expr {$core_y0 + round($notch_top * $dbu)}]

# Check utilization on the L
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]] \
    - [um [expr {$notch_x1 - $notch_x0}]] * [um [expr {$notch_y1 - $notch_y0}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
verdict placed [expr {$unplaced == 0}] "$unplaced core cells unplaced"
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% on the L of %.0f um2 (cells %.0f, macros %.0f um2), target %.1f%% +-%.1f" \
        $utilization $l_area $cell_area $macro_area $utilization_target $utilization_tolerance]

# Check the notch
set in_notch {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isPad] && ![[$inst getMaster] isCover]
            && [overlaps [$inst getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
        lappend in_notch [$inst getName]
    }
}
verdict notch_cells [expr {[llength $in_notch] == 0}] \
    "[llength $in_notch] instances in the notch [lrange $in_notch 0 4]"

set hard_blockage 0
set keep_box [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $notch_x0
            && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
        set hard_blockage 1
        set keep_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $keep_box keep_x0 keep_y0 keep_x1 keep_y1
verdict notch_placement_blockage $hard_blockage [format "hard placement blockage over the notch, (%.2f, %.2f) to (%.2f, %.2f) um" \
    [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1
            && [$box yMax] >= $notch_y1} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
        lappend open_layers [$layer getName]
    }
}
verdict notch_routing_blockage [expr {[llength $open_layers] == 0}] \
    "routing layers not blocked over the notch: [llength $open_layers] $open_layers"

set notch_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
                incr notch_wires
            }
        }
    }
}

# Walk the signal wires once, for the notch and the layers
# The routed segments are read from the DEF text, which every tool writes
# alike: a layer after ROUTED or NEW, then points, where * repeats the last
# coordinate. A RECT patch is relative to the last point and is skipped.
set route_check [expr {[setting_from_env ROUTE_CHECK 0] eq "1"}]
set wire_def [setting_from_env ROUTED_DEF $placed_def]
if {$route_check && ![file exists $wire_def]} {
    puts "check: MISS input: no routed DEF at $wire_def"
    exit 1
}
set signal_layer_shapes [dict create]
set routed_nets 0
set def_channel [open $wire_def]
set in_nets 0
set layer {}
set last {}
while {[gets $def_channel line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    set tokens [regexp -all -inline {\S+} $line]
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED NEW FIXED COVER}} {
            if {$token ne "NEW"} {
                incr routed_nets
            }
            incr index
            set layer [lindex $tokens $index]
            dict incr signal_layer_shapes $layer
            set last {}
        } elseif {$token eq "RECT"} {
            incr index 5
        } elseif {$token eq "VIRTUAL"} {
            set x [lindex $tokens [expr {$index + 2}]]
            set y [lindex $tokens [expr {$index + 3}]]
            if {$x eq "*"} { set x [lindex $last 0] }
            if {$y eq "*"} { set y [lindex $last 1] }
            set last [list $x $y]
            incr index 4
        } elseif {$token eq "(" && $layer ne {}} {
            set x [lindex $tokens [expr {$index + 1}]]
            set y [lindex $tokens [expr {$index + 2}]]
            if {![string is integer -strict $x] && $x ne "*"} {
                continue
            }
            if {$x eq "*"} { set x [lindex $last 0] }
            if {$y eq "*"} { set y [lindex $last 1] }
            if {$last ne {}} {
                lassign $last x0 y0
                if {min($x, $x0) < $notch_x1 && max($x, $x0) > $notch_x0
                        && min($y, $y0) < $notch_y1 && max($y, $y0) > $notch_y0} {
                    incr notch_wires
                }
            } elseif {$x > $notch_x0 && $x < $notch_x1 && $y > $notch_y0 && $y < $notch_y1} {
                incr notch_wires
            }
            set last [list $x $y]
            incr index 2
        } elseif {$token eq ";"} {
            set layer {}
            set last {}
        }
    }
}
close $def_channel

# Judge wires only where the DEF holds them
proc wire_verdict {item ok detail} {
    if {$::routed_nets > 0} {
        verdict $item $ok $detail
    } elseif {$::route_check} {
        verdict $item 0 "no routed net in [file tail $::wire_def]"
    } else {
        puts "check: $item not judged: [file tail $::wire_def] holds no routed net (ROUTE_CHECK=1 with ROUTED_DEF judges the routed layout)"
    }
}
wire_verdict notch_wires [expr {$notch_wires == 0}] "$notch_wires wire shapes in the notch of [file tail $wire_def]"
puts [format "check: notch by the settings (%.2f, %.2f) to (%.2f, %.2f) um, kept out by the blockage (%.2f, %.2f) to (%.2f, %.2f) um" \
    [um $notch_x0] [um $notch_y0] [um $notch_x1] [um $notch_y1] [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]]

# Find how the supplies reach the notch
# The monitor of the next revision takes its supplies from the core ring,
# which must run along the notch's bottom and right edges, and from the ends
# of the grid straps at its top and left edges.
set reach_misses 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getSWires]] == 0} {
        continue
    }
    set ring_below {}
    set ring_right {}
    set strap_left {}
    set strap_top {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] <= $keep_y0 && [$box xMin] <= $keep_x0 && [$box xMax] >= $keep_x1} {
                lappend ring_below [list $layer [um [$box yMin]] [um [$box yMax]]]
            }
            if {[$box xMin] >= $keep_x1 && [$box yMin] <= $keep_y0 && [$box yMax] >= $keep_y1} {
                lappend ring_right [list $layer [um [$box xMin]] [um [$box xMax]]]
            }
            set wide [expr {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]}]
            set top_metal [expr {$layer in {TopMetal1 TopMetal2}}]
            if {$top_metal && $wide && [$box xMax] <= $keep_x0 && [$box yMin] > $keep_y0 && [$box yMax] < $keep_y1} {
                lappend strap_left [um [$box xMax]]
            }
            if {$top_metal && !$wide && [$box yMin] >= $keep_y1 && [$box xMin] > $keep_x0 && [$box xMax] < $keep_x1} {
                lappend strap_top [um [$box yMin]]
            }
        }
    }
    set name [$net getName]
    set described {}
    foreach {side list} [list below $ring_below right $ring_right] {
        if {[llength $list]} {
            lassign [lindex $list 0] layer low high
            lappend described [format "ring %s on %s at %.2f to %.2f um" $side $layer $low $high]
        } else {
            lappend described "no ring $side"
            incr reach_misses
        }
    }
    if {[llength $strap_left]} {
        lappend described [format "%d straps end %.2f um left of it" [llength $strap_left] \
            [expr {[um $keep_x0] - [tcl::mathfunc::max {*}$strap_left]}]]
    }
    if {[llength $strap_top]} {
        lappend described [format "%d straps end %.2f um above it" [llength $strap_top] \
            [expr {[tcl::mathfunc::min {*}$strap_top] - [um $keep_y1]}]]
    }
    puts "check: notch supply $name: [join $described {, }]"
}
verdict notch_supply_reach [expr {$reach_misses == 0}] "$reach_misses ring sides missing along the notch"

# Find a pad by port bit or by supply kind; supply pads are listed by side
proc pad_of_port {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Check pad sides and order
# Pads are read off each side in order, and must match the kind or port
# listed at that place.
set die [$block getDieArea]
proc side_of {inst} {
    set box [$inst getBBox]
    set die $::die
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    set side {}
    set nearest {}
    foreach {name gap} $gaps {
        if {$nearest eq {} || $gap < $nearest} {
            set side $name
            set nearest $gap
        }
    }
    set depth [expr {round(($::sealring_offset + $::bondpad_size + $::io_cell_depth) * $::dbu)}]
    return [expr {$nearest <= $depth ? $side : "core"}]
}
set pads_on {left {} right {} top {} bottom {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    set side [side_of $inst]
    if {$side eq "core"} {
        verdict pad_side 0 "[$inst getName] is not in the pad ring"
        continue
    }
    set box [$inst getBBox]
    set along [expr {$side in {left right} ? -[$box yMin] : [$box xMin]}]
    dict lappend pads_on $side [list $along $inst]
}
set expected [dict create left $pads_left right [concat $pads_right_above_notch $pads_right_beside_notch] \
    top $pads_top bottom $pads_bottom]
set kind_of_master {}
dict for {kind master} $supply_pad_masters {
    dict set kind_of_master $master $kind
}
dict for {side names} $expected {
    set found {}
    foreach item [lsort -integer -index 0 [dict get $pads_on $side]] {
        set inst [lindex $item 1]
        set master [[$inst getMaster] getName]
        if {[dict exists $kind_of_master $master]} {
            lappend found [dict get $kind_of_master $master]
        } else {
            set port ?
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
                    foreach bterm [[$iterm getNet] getBTerms] {
                        set port [$bterm getName]
                    }
                }
            }
            lappend found $port
        }
    }
    verdict pads_$side [expr {$found eq [lrange $names 0 end]}] "[llength $found] pads: [join $found]"
}

set low_signal {}
foreach port $pads_right_above_notch {
    set inst [pad_of_port $port]
    if {$inst eq "NULL" || [[$inst getBBox] yMin] < $notch_y1} {
        lappend low_signal $port
    }
}
verdict pads_right_above_notch [expr {[llength $low_signal] == 0}] \
    "signal pads reaching below the notch top: [llength $low_signal] $low_signal"

# Check the pads against the pad list
# Every pad must stand where doc/pad_list.csv puts it: same cell, side, signal
# and bond-pad centre to a nanometre, and the list must name every pad.
set pad_list [setting_from_env PAD_LIST $project_dir/doc/pad_list.csv]
set listed [dict create]
if {![file exists $pad_list]} {
    verdict pad_list 0 "no pad list at $pad_list"
} else {
    set stream [open $pad_list]
    set header {}
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [csv_fields $line]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row [dict create]
        foreach key $header value $fields {
            dict set row $key $value
        }
        if {[dict get $row pad] ne ""} {
            dict set listed [dict get $row pad] $row
        }
    }
    close $stream
    set moved {}
    set checked 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_IOPad* $master]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $listed $name]} {
            lappend moved "$name is not in the list"
            continue
        }
        set row [dict get $listed $name]
        dict unset listed $name
        set bond [$block findInst IO_BOND_$name]
        if {$bond eq "NULL"} {
            lappend moved "$name has no bond pad"
            continue
        }
        incr checked
        lassign [box_centre_um [$bond getBBox]] x y
        lassign [box_centre_um [$inst getBBox]] cell_x cell_y
        set problems {}
        if {$master ne [dict get $row cell]} {
            lappend problems "cell $master, listed [dict get $row cell]"
        }
        if {[side_of $inst] ne [dict get $row side]} {
            lappend problems "side [side_of $inst], listed [dict get $row side]"
        }
        if {abs($x - [dict get $row bond_x_um]) > 0.001 || abs($y - [dict get $row bond_y_um]) > 0.001} {
            lappend problems [format "bond pad at (%.3f, %.3f), listed (%s, %s)" $x $y \
                [dict get $row bond_x_um] [dict get $row bond_y_um]]
        }
        if {abs($cell_x - [dict get $row cell_x_um]) > 0.001 || abs($cell_y - [dict get $row cell_y_um]) > 0.001} {
            lappend problems [format "pad cell at (%.3f, %.3f), listed (%s, %s)" $cell_x $cell_y \
                [dict get $row cell_x_um] [dict get $row cell_y_um]]
        }
        if {[dict get $row direction] ne "supply"} {
            set port [$block findBTerm [dict get $row signal]]
            if {$port eq "NULL" || [pad_of_port [dict get $row signal]] ne $inst} {
                lappend problems "does not carry [dict get $row signal]"
            }
        }
        if {[llength $problems]} {
            lappend moved "$name: [join $problems {, }]"
        }
    }
    dict for {name row} $listed {
        lappend moved "$name is listed on pin [dict get $row pin] but not in the layout"
    }
    verdict pad_list [expr {[llength $moved] == 0}] \
        "$checked pads compared with [file tail $pad_list], [llength $moved] differ [lrange $moved 0 4]"
}

# Check macro orientations and the channels their pins face
# A macro's signal pins lie on its bottom edge, so N faces down and FS up.
# The strip beyond the halo on that side must be core, clear of macros and
# of the notch.
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($channel_depth * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set slotless {}
foreach macro $macros {
    set matched 0
    foreach {pattern slot orient} $macro_slots {
        if {[regexp -- $pattern [$macro getName]]} {
            incr matched
        }
    }
    if {$matched != 1} {
        lappend slotless [$macro getName]
    }
}
verdict macro_slots [expr {[llength $macros] > 0 && [llength $slotless] == 0}] \
    "[llength $macros] macros, [llength $slotless] without exactly one slot in the floorplan table $slotless"
foreach {pattern slot orient} $macro_slots {
    set inst NULL
    foreach macro $macros {
        if {[regexp -- $pattern [$macro getName]]} {
            set inst $macro
        }
    }
    if {$inst eq "NULL"} {
        puts "check: slot $slot is empty, no macro matches $pattern"
        continue
    }
    set actual [dict get {R0 N MX FS R180 S MY FN R90 W R270 E MXR90 FW MYR90 FE} [$inst getOrient]]
    set box [$inst getBBox]
    if {$actual eq "N"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
    } else {
        set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
    }
    lassign $strip x0 y0 x1 y1
    set problems {}
    if {$actual ni {N FS}} {
        lappend problems "orientation $actual"
    }
    if {$actual ne $orient} {
        lappend problems "orientation $actual, table says $orient"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend problems "pins face the core edge"
    }
    if {$x0 < $notch_x1 && $x1 > $notch_x0 && $y0 < $notch_y1 && $y1 > $notch_y0} {
        lappend problems "pins face the notch"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
            lappend problems "pins face [$other getName]"
        }
    }
    if {[[$inst getBBox] xMin] < $core_x0 || [[$inst getBBox] yMin] < $core_y0
            || [[$inst getBBox] xMax] > $core_x1 || [[$inst getBBox] yMax] > $core_y1} {
        lappend problems "outside the core"
    }
    if {[overlaps $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
        lappend problems "in the notch"
    }
    verdict macro_$slot [expr {[llength $problems] == 0}] [format "%s %s at (%.2f, %.2f) %s" \
        [$inst getName] $actual [um [$box xMin]] [um [$box yMin]] [join $problems ", "]]
}

# Check signal routing layers
regexp {^(\w+)-(\w+)$} $signal_layers -> low_layer high_layer
verdict routing_layer_setting [expr {$low_layer in $allowed_signal_layers && $high_layer in $allowed_signal_layers}] \
    "signal layers $signal_layers in the flow settings"
set high_wires 0
dict for {layer count} $signal_layer_shapes {
    if {$layer ni $allowed_signal_layers} {
        incr high_wires $count
    }
}
wire_verdict routing_layers [expr {$high_wires == 0}] \
    "$high_wires signal wire shapes above Metal5 on $routed_nets routed nets of [file tail $wire_def], shapes by layer: $signal_layer_shapes"

# Check the overflow that detailed routing started from
if {$route_check} {
    set overflow_report [setting_from_env OVERFLOW_REPORT $results_dir/reports/5_1_overflow.rpt]
    if {![file exists $overflow_report]} {
        verdict route_overflow 0 "no overflow report at $overflow_report"
    } else {
        set stream [open $overflow_report]
        set text [read $stream]
        close $stream
        if {[regexp {overflow before detailed routing: (\d+) tracks on (\d+) gcell edges} $text -> tracks edges]} {
            verdict route_overflow [expr {$tracks == 0}] \
                "global routing left $tracks tracks over capacity on $edges gcell edges before detailed routing"
        } else {
            verdict route_overflow 0 "cannot parse $overflow_report"
        }
    }
} else {
    puts "check: route_overflow not judged: no routed layout asked for (ROUTE_CHECK=1 asks)"
}

# Check the scan chains
# Each chain is walked from its scan-in pad through SCD pins and lockup
# latches to the scan-out mux ahead of its output pad.
set scan_masters [dict values $scan_flop_twins]
set plain_masters [dict keys $scan_flop_twins]
set scan_count 0
set plain_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr scan_count
    } elseif {$master in $plain_masters} {
        incr plain_count
    }
}
verdict scan_flops [expr {$scan_count > 0 && $plain_count == 0}] \
    "$scan_count scan flops, $plain_count flops without scan"

proc core_net_of_pad {port pin} {
    set inst [pad_of_port $port]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [[$inst findITerm $pin] getNet]
}

# Find the next scan pin behind a net, through buffers, delay cells and pairs
# of inverters. A scan input or lockup latch wins over a mux, and a mux counts
# only as the scan-out mux when it drives an output pad.
proc repeater_output {inst pin} {
    set master [[$inst getMaster] getName]
    if {$pin ne "A"} {
        return {}
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [list [[$inst findITerm X] getNet] 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list [[$inst findITerm Y] getNet] 1]
    }
    return {}
}

proc next_scan_pin {net} {
    set pending [list [list $net 0]]
    set seen [dict create]
    set found NULL
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$parity == 0 && (($master in $::scan_masters && $pin eq "SCD")
                    || ($master eq $::lockup_latch && $pin eq "D"))} {
                return $iterm
            }
            if {$parity == 0 && [string match sg13g2_mux2_* $master] && $pin eq "A1"
                    && [drives_pad [[$inst findITerm X] getNet]]} {
                set found $iterm
            }
            set next [repeater_output $inst $pin]
            if {[llength $next]} {
                lappend pending [list [lindex $next 0] [expr {$parity ^ [lindex $next 1]}]]
            }
        }
    }
    return $found
}

# Tell whether a net reaches an output pad, through repeaters of either sense
proc drives_pad {net} {
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$parity == 0 && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
                return 1
            }
            set next [repeater_output $inst [[$iterm getMTerm] getName]]
            if {[llength $next]} {
                lappend pending [list [lindex $next 0] [expr {$parity ^ [lindex $next 1]}]]
            }
        }
    }
    return 0
}

# Name the output pad that a net reaches
proc pad_reached {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
                return [$inst getName]
            }
            set next [repeater_output $inst [[$iterm getMTerm] getName]]
            if {[llength $next]} {
                lappend pending [lindex $next 0]
            }
        }
    }
    return none
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [core_net_of_pad [lindex $scan_in_ports $chain] p2c]
    set length 0
    set latches 0
    set last NULL
    set ending none
    set visited [dict create]
    set domain -1
    set latched 0
    set unlatched 0
    while {$net ne "NULL"} {
        set iterm [next_scan_pin $net]
        set net NULL
        if {$iterm eq "NULL"} {
            break
        }
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} {
            set ending "a loop at [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set ending [pad_reached [[$inst findITerm X] getNet]]
            break
        }
        if {$master eq $lockup_latch} {
            incr latches
            set latched 1
        } else {
            set next_domain [clock_domain [[$inst findITerm CLK] getNet]]
            if {$domain >= 0 && $next_domain != $domain && !$latched} {
                incr unlatched
            }
            set domain $next_domain
            set latched 0
            set last $inst
            incr length
        }
        set net [[$inst findITerm Q] getNet]
    }
    set out_pad [pad_of_port [lindex $scan_out_ports $chain]]
    set ends_right [expr {$out_pad ne "NULL" && $ending eq [$out_pad getName]}]
    set first_stage [expr {$last ne "NULL" && [string match $synchronizer_first_stage [$last getName]]}]
    lappend lengths $length
    incr chained $length
    verdict scan_chain_$chain [expr {$length > 0 && $ends_right && !$first_stage && !$unlatched}] \
        [format "%s to %s: %d flops, %d lockup latches, %d domain changes without one, ends at %s%s" \
            [lindex $scan_in_ports $chain] [lindex $scan_out_ports $chain] $length $latches $unlatched \
            $ending [expr {$first_stage ? ", last flop is a synchronizer first stage" : ""}]]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_balance [expr {$spread <= 1}] "chain lengths $lengths"
verdict scan_coverage [expr {$chained == $scan_count}] "$chained of $scan_count scan flops on the chains"

# Check the scan enable tree
# Every SCE pin must trace back through buffers to the scan_en pad.
set enable_net [core_net_of_pad $scan_enable_port p2c]
set reached 0
set worst_fanout 0
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next [repeater_output $inst [[$iterm getMTerm] getName]]
        if {[llength $next]} {
            lappend pending [list [lindex $next 0] [expr {$parity ^ [lindex $next 1]}]]
        } elseif {$parity == 0 && [[$iterm getMTerm] getName] eq "SCE" && $master in $scan_masters} {
            incr reached
        }
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
verdict scan_enable [expr {$reached == $scan_count}] \
    "$reached of $scan_count scan flops reached from $scan_enable_port, largest fanout $worst_fanout"
verdict scan_enable_fanout [expr {$worst_fanout <= $max_fanout}] \
    "largest fanout in the scan enable tree $worst_fanout, limit $max_fanout"

# Check that each clock gate sits by its bank
# A gate drives its bank's registers directly until the tree is built, so the
# sinks of its output net are the bank, and the gate must stand near their
# centre, where the tree below it starts. No bank may lie on both sides of the
# notch, where its clock would have to run round the reserved corner.
set gate_count 0
set split_gates {}
set far_gates {}
set worst_gate_distance 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    incr gate_count
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set gate_box [$inst getBBox]
    set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
    set above 0
    set beside 0
    set farthest 0.0
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink_box [[$iterm getInst] getBBox]
        set sink_x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
        set sink_y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
        if {$sink_x >= $notch_x0 && $sink_y >= $notch_y1} {
            incr above
        }
        if {$sink_y < $notch_y1} {
            incr beside
        }
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
        incr sinks
    }
    if {$sinks > 0} {
        set farthest [um [expr {abs($sum_x / $sinks - $gate_x) + abs($sum_y / $sinks - $gate_y)}]]
    }
    if {$above > 0 && $beside > 0} {
        lappend split_gates [$inst getName]
    }
    if {$farthest > $gate_reach} {
        lappend far_gates [format "%s %.0f um" [$inst getName] $farthest]
    }
    set worst_gate_distance [expr {max($worst_gate_distance, $farthest)}]
}
verdict clock_gates_notch [expr {[llength $split_gates] == 0}] \
    "$gate_count clock gates, [llength $split_gates] with registers on both sides of the notch [lrange $split_gates 0 4]"
verdict clock_gates_centred [expr {[llength $far_gates] == 0}] \
    [format "largest distance of a clock gate from the centre of its registers %.0f um, limit %.0f um; over it: %d %s" \
        $worst_gate_distance $gate_reach [llength $far_gates] [lrange $far_gates 0 4]]

if {$misses} {
    puts "check: FAILED, $misses misses, $open_items open"
    exit 1
}
if {$open_items} {
    puts "check: OPEN, $open_items items listed in signoff/pending"
    exit 0
}
puts "check: PASSED"
exit 0
