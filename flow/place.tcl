# Placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

read_stage 2_floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Remove the buffers of synthesis
remove_buffers

# Hold the planned regions and keep room for routes
# Each region of settings.tcl holds a unit's named cells and the logic that
# synthesis left unnamed in it: every combinational cell whose signal inputs
# all come from the region's cells, such as the FIFO's read multiplexer and
# write decoder. The region is inclusive, so that global placement may put
# other cells in it too, and it serves global placement only (see below).
# Holding only the named cells pushed that logic to the region's edges, and
# the wires between overflowed global routing by 868 tracks there (run P4);
# with it, by 6 (P6). Each density limit caps the placement density in a box
# where the congestion map of those runs showed routes short of tracks.
set block [ord::get_db_block]
set dbu_region [[ord::get_db_tech] getDbUnitsPerMicron]
proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
foreach {name patterns box} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu_region)}] [expr {round($y0 * $dbu_region)}] \
        [expr {round($x1 * $dbu_region)}] [expr {round($y1 * $dbu_region)}]
    set group [odb::dbGroup_create $region $name]
    set members [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
            continue
        }
        foreach pattern $patterns {
            if {[regexp -- $pattern [$inst getName]]} {
                $group addInst $inst
                dict set members [$inst getName] 1
                lappend pending $inst
                break
            }
        }
    }
    set named [dict size $members]
    while {[llength $pending] > 0} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set candidate [$load getInst]
                set master [$candidate getMaster]
                if {[dict exists $members [$candidate getName]] || [$master isBlock] || [$master isPad]
                        || [$master isSequential] || [$candidate getGroup] ne "NULL"} {
                    continue
                }
                set inside 1
                foreach input [$candidate getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"
                            || [[$input getNet] getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {![dict exists $members [driver_name [$input getNet]]]} {
                        set inside 0
                        break
                    }
                }
                if {$inside} {
                    $group addInst $candidate
                    dict set members [$candidate getName] 1
                    lappend pending $candidate
                }
            }
        }
    }
    if {$named == 0} {
        error "placement: no cell matches the region $name"
    }
    puts "placement: region $name holds $named named cells and [expr {[dict size $members] - $named}] more of their logic"
}
foreach limit $density_limits {
    lassign $limit x0 y0 x1 y1 percent
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $percent
    puts "placement: density at most $percent% in $x0 $y0 $x1 $y1"
}

set fixed_port_registers {}
# Stand the port registers of each clock together, next to their pads
# A register that takes a pad's input or drives a pad's output is timed at
# the pin against its clock's mean arrival at such registers, so the port
# registers of one clock must share the leaves of its tree. The placer pulls
# them towards their wide fanout instead, and standing each at its own pad
# still spread the pixel registers over 760 um and 0.58 ns of arrival. They
# go to the centre of their pads, on the core side, where the tree gives them
# one cluster. They stand there from the first placement on, fixed, so that
# the placer draws their fanout to them: placed only after it, they left the
# pixel FIFO 170 um north of them. Legalization then finds the nearest free
# sites.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set port_register_gap [expr {round(20.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set port_groups {}
foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad]} {
        continue
    }
    set pad_pin [expr {[$pad findITerm p2c] ne "NULL" ? [$pad findITerm p2c] : [$pad findITerm c2p]}]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    set registers {}
    foreach iterm [[$pad_pin getNet] getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$inst ne $pad && [[$inst getMaster] isSequential] && $pin in {D Q}} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0 || [llength $registers] > 2} {
        continue
    }
    set pad_box [$pad getBBox]
    set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    foreach register $registers {
        set clock_pin [$register findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        dict lappend port_groups [[$clock_pin getNet] getName] [list $register $x $y]
    }
}
set moved_registers 0
dict for {clock_name members} $port_groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member register x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set x [expr {min(max($x, [$core_box xMin] + $port_register_gap), [$core_box xMax] - $port_register_gap)}]
    set y [expr {min(max($y, [$core_box yMin] + $port_register_gap), [$core_box yMax] - $port_register_gap)}]
    foreach member $members {
        [lindex $member 0] setLocation $x $y
        [lindex $member 0] setPlacementStatus FIRM
        lappend fixed_port_registers [lindex $member 0]
        incr moved_registers
    }
}
puts "placement: $moved_registers port registers fixed beside their pads, in [dict size $port_groups] groups by clock"

# Place once to find the flops
# The chains are stitched by location, so a first placement without timing
# gives each flop its place before the chains exist.
global_placement -skip_io -density $place_density
stitch_scan_chains

# Place again with the chains
global_placement -skip_io -density $place_density -routability_driven -timing_driven

# Stand each lockup latch and its tie beside the flop that launches into it
# The placer left the latches behind the pixel port registers, which head the
# chains, halfway to the first flop of the next domain, up to 1,100 um away on
# the port register's own net (run P2). The long wire belongs on the latch's
# output, which shift mode times with half a period to spare.
set moved_lockups 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set launcher NULL
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set launcher [$iterm getInst]
        }
    }
    if {$launcher eq "NULL"} {
        error "placement: no flop launches into [$inst getName]"
    }
    lassign [$launcher getLocation] x y
    $inst setLocation $x $y
    set tie [$block findInst [string map {scan_lockup_ scan_tie_} [$inst getName]]]
    if {$tie ne "NULL"} {
        $tie setLocation $x $y
    }
    incr moved_lockups
}
puts "placement: $moved_lockups lockup latches moved beside their launching flops"

# Free the port registers for legalization
foreach register $fixed_port_registers {
    $register setPlacementStatus PLACED
}

# Drop the regions once global placement has used them
# Buffers that later steps add join no group, and legalization keeps them
# out of a region: the fanout trees of the pixel data word stood outside the
# front end's edges, and the word ran 1,887 um (run R30). From here on the
# cells stay where global placement put them, and the repairs' buffers may
# stand among them.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Stand each SRAM's read register at its data-out pin
# The bus plan starts a read word at the SRAM wrapper's output register at the
# macro. The placer pulled the stats RAM's register over the strips towards
# the word's far users, which left 759 um of wire between the pins and the
# register, round the strip ends, on the path that clock to A_DOUT already
# binds. Each register goes beside its pin, just outside the macro's halo;
# legalization then moves it only to the nearest free site. This runs ahead of
# the gate move below, so that each read gate follows its registers.
set block [ord::get_db_block]
set dbu_place [[ord::get_db_tech] getDbUnitsPerMicron]
set read_register_gap [expr {round(($macro_halo + 2.0) * $dbu_place)}]
set moved_read_registers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_mid_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] < $macro_mid_y} {
            set y [expr {[$macro_box yMin] - $read_register_gap}]
        } else {
            set y [expr {[$macro_box yMax] + $read_register_gap}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register ne $macro && [[$register getMaster] isSequential]
                    && [[$load getMTerm] getName] eq "D"} {
                $register setLocation $x $y
                incr moved_read_registers
            }
        }
    }
}
puts "placement: $moved_read_registers SRAM read registers moved beside their data-out pins"

# Stand each listed station register among the cells that read it
# A register at the centre of its readers' box is at most half that box's
# perimeter from any of them. Scan inputs are left out, since the chains are
# ordered again after the clock tree.
set moved_stations 0
foreach net [$block getNets] {
    regsub -all {\\} [$net getName] "" plain_name
    set listed 0
    foreach pattern $reader_centred_registers {
        if {[regexp -- $pattern $plain_name]} {
            set listed 1
        }
    }
    set driver [$net getFirstOutput]
    if {!$listed || $driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    set box {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set reader [[$iterm getInst] getBBox]
        set x [expr {([$reader xMin] + [$reader xMax]) / 2}]
        set y [expr {([$reader yMin] + [$reader yMax]) / 2}]
        if {$box eq ""} {
            set box [list $x $y $x $y]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    if {$box eq ""} {
        continue
    }
    lassign $box x0 y0 x1 y1
    set register [$driver getInst]
    set master [$register getMaster]
    $register setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] [expr {($y0 + $y1) / 2 - [$master getHeight] / 2}]
    incr moved_stations
}
if {$moved_stations == 0} {
    error "placement: no station register matches reader_centred_registers"
}
puts "placement: $moved_stations station registers moved to the centre of their readers"

# Stand each clock gate at the centre of its bank
# The placer pulls a gate towards the clock root and the enable logic, which
# left gates up to 600 um from their registers. The tree below a gate starts
# at the gate, so it belongs at the centre of the registers that it clocks;
# legalization then moves it only to the nearest free site.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    incr moved_gates
}
puts "placement: $moved_gates clock gates moved to the centre of their registers"

# Build the fanout trees of the pixel data word and the index value
# Each bit of data_q drives all 128 FIFO entries, and the bus plan bounds its
# path to the farthest one. The repair's buffer trees, and a tree of eight-way
# groups with a buffer at each group's centre, ran 1.7 to 2.5 times the
# straight distance to some entries (runs R29, R31): a net with many spread
# loads is routed as a short tree, not as short paths. Each tree is built
# again from the driver down. The sinks are halved at the median of their
# wider extent until a group holds at most the fanout limit, and each group's
# buffer stands at the point of the group's box nearest to its parent's
# buffer. A path from a parent through such a point to any sink in the box is
# as long as the straight distance in x and y, and a net of a buffer and two
# loads is routed so too, so every path from the driver runs the straight
# distance to its sink but for legalization and the last net's spread. The
# buffers and every net above the leaves are kept as built (dont_touch): the
# setup repair after the clock tree took out and put in some 4,400 buffers
# across the chip, and rebuilt half of each tree with a 500 um net (run R32).
# The leaves' nets stay free for hold repair.
proc tree_node_centre {node} {
    set box [[lindex $node 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc halve_tree_nodes {nodes limit} {
    set xs {}
    set ys {}
    set keyed {}
    foreach node $nodes {
        lassign [tree_node_centre $node] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $node]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted {}
    foreach item [lsort -integer -index $axis $keyed] {
        lappend sorted [lindex $item 2]
    }
    # The first half takes a multiple of the limit, so that the leaves come out full
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {max(1, $groups / 2) * $limit}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
# Split a group's sinks into the groups that its buffer drives
# A full split halves until no group holds more sinks than a tree one level
# lower can serve, so that each buffer drives up to the fanout limit.
proc split_tree_nodes {nodes limit split} {
    if {$split eq "halves"} {
        return [halve_tree_nodes $nodes $limit]
    }
    set capacity $limit
    while {$capacity * $limit < [llength $nodes]} {
        set capacity [expr {$capacity * $limit}]
    }
    set groups {}
    set pending [list $nodes]
    while {[llength $pending] > 0} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $group] <= $capacity} {
            lappend groups $group
        } else {
            lappend pending {*}[halve_tree_nodes $group $capacity]
        }
    }
    return $groups
}
proc tree_box {nodes} {
    set x0 {}
    foreach node $nodes {
        lassign [tree_node_centre $node] x y
        if {$x0 eq ""} {
            lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [list $x0 $y0 $x1 $y1]
}
# Returns the node that the parent connects: a sink alone, or the input of
# the group's new buffer
proc build_tree_group {net nodes parent_x parent_y split} {
    if {[llength $nodes] == 1} {
        return [lindex $nodes 0]
    }
    lassign [tree_box $nodes] x0 y0 x1 y1
    set x [expr {min(max($parent_x, $x0), $x1)}]
    set y [expr {min(max($parent_y, $y0), $y1)}]
    set leaf [expr {[llength $nodes] <= $::max_fanout}]
    set master [expr {$leaf ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree_$::tree_buffer_count"
    incr ::tree_buffer_count
    set buffer [new_inst $master $name [expr {$x - [[find_master $master] getWidth] / 2}] \
        [expr {$y - [[find_master $master] getHeight] / 2}]]
    set group_net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    [$buffer findITerm X] connect $group_net
    lappend ::tree_kept $buffer
    if {!$leaf} {
        lappend ::tree_kept $group_net
    }
    if {$leaf} {
        set children $nodes
    } else {
        set children {}
        foreach group [split_tree_nodes $nodes $::max_fanout $split] {
            lappend children [build_tree_group $net $group $x $y $split]
        }
    }
    foreach child $children {
        lassign $child inst pin
        [$inst findITerm $pin] connect $group_net
    }
    return [list $buffer A]
}
proc build_fanout_tree {net split} {
    set block [ord::get_db_block]
    # Take the old buffers out and collect the final sinks
    set sinks {}
    set pending [list $net]
    set removed 0
    while {[llength $pending] > 0} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
                continue
            }
            lappend sinks [list $inst [[$iterm getMTerm] getName]]
        }
        if {$current ne $net} {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    odb::dbInst_destroy [$iterm getInst]
                    incr removed
                }
            }
            odb::dbNet_destroy $current
        }
    }
    foreach sink $sinks {
        lassign $sink inst pin
        [$inst findITerm $pin] disconnect
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "placement: [$net getName] has no driver"
    }
    lassign [tree_node_centre [list $driver]] x y
    set before $::tree_buffer_count
    lassign [build_tree_group $net $sinks $x $y $split] inst pin
    [$inst findITerm $pin] connect $net
    # Keep the tree once it is wired
    $net setDoNotTouch 1
    foreach object $::tree_kept {
        $object setDoNotTouch 1
    }
    set ::tree_kept {}
    return [list [llength $sinks] $removed [expr {$::tree_buffer_count - $before}]]
}
set tree_buffer_count 0
set tree_kept {}
foreach {pattern split} $fanout_tree_nets {
    set matched 0
    foreach net [[ord::get_db_block] getNets] {
        regsub -all {\\} [$net getName] "" plain_name
        if {[regexp -- $pattern $plain_name]} {
            lassign [build_fanout_tree $net $split] sinks removed added
            puts "placement: [$net getName]: $sinks sinks, $removed buffers removed, $added placed"
            incr matched
        }
    }
    if {$matched == 0} {
        error "placement: no net matches the fanout tree pattern $pattern"
    }
}

# Repair slew, capacitance and fanout
# This also builds the buffer tree of the scan enable.
estimate_parasitics -placement
set_max_transition $repair_max_slew [current_design]
repair_design -max_wire_length $repeater_spacing

# Legalize
detailed_placement
write_stage 3_3_place_gp
write_stage_netlist 3_3_place_gp

# Improve the legal placement
optimize_mirroring
improve_placement
detailed_placement
check_placement -verbose

# Report area, timing and design rules
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_design_area > $reports_dir/3_place_area.rpt
report_worst_slack -max > $reports_dir/3_place_timing.rpt
report_tns >> $reports_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    >> $reports_dir/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_drv.rpt

write_stage 3_place
