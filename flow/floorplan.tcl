# Floorplan and pad ring

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

# Read the design
read_lefs
read_libraries
read_verilog $netlist_file
link_design apurimac
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Make die, core and rows
# The core is snapped to whole sites and rows, measured from the die origin.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_x0 [expr {ceil($core_origin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_origin / $row_height) * $row_height}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

set core_box [$block getCoreArea]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height [expr {[$core_box dx] / double($dbu)}] \
    [expr {[$core_box dy] / double($dbu)}] $core_x0 $core_y0]

# Make routing tracks
# Metal1 to Metal5 share one grid that matches the cell pins; the two top
# metals keep the pitch of their own rules.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Snap a core coordinate to the site grid (up) or row grid (down), returning die microns
proc core_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + ceil($x / $site_width - 1e-6) * $site_width}]
}
proc core_y {y} {
    global core_y0 row_height
    return [expr {$core_y0 + floor($y / $row_height + 1e-6) * $row_height}]
}

# Find the notch on the row grid
# Every row that reaches below the notch's top edge is cut, so the empty
# corner covers at least the notch.
set notch_x0 [expr {$core_x0 + floor($notch_left / $site_width + 1e-6) * $site_width}]
set notch_y1 [expr {$core_y0 + ceil($notch_top / $row_height - 1e-6) * $row_height}]
set notch_x1 [expr {[$core_box xMax] / double($dbu)}]
set notch_y0 $core_y0
puts [format "notch x %.2f..%.2f y %.2f..%.2f um (die)" $notch_x0 $notch_x1 $notch_y0 $notch_y1]

# Cut the rows at the notch
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($notch_y1 * $dbu)} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set row_x [lindex $origin 0]
    set row_y [lindex $origin 1]
    set orient [$row getOrient]
    set sites [expr {int((round($notch_x0 * $dbu) - $row_x) / [$site getWidth])}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    incr cut_rows
}
puts "rows cut at the notch: $cut_rows"

# Block the notch for cells and wires
set notch_dbu [list [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
    [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_dbu
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_dbu
    }
}

# Resolve the macro slots from the LEF sizes
proc master_size {pattern} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $pattern [$master getName]]} {
                set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
                return [list [expr {[$master getWidth] / double($dbu)}] \
                    [expr {[$master getHeight] / double($dbu)}]]
            }
        }
    }
    error "no master matches $pattern"
}
lassign [master_size *_256x64_*] wide_width sram_height
lassign [master_size *_256x32_*] run_width
lassign [master_size *_256x16_*] parent_width

set left_x [expr {$west_column_width + $macro_halo}]
set right_x [expr {$left_x + $wide_width + $spine_width}]
set t1_y [expr {$core_height - $sram_height}]
set t4_y [expr {$notch_y1 - $core_y0 + ceil($macro_halo / $row_height) * $row_height}]
set channel_height [expr {($t1_y - $t4_y - 3 * $sram_height - $back_to_back_gap) / 2.0}]
set t2_y [expr {$t1_y - $channel_height - $sram_height}]
set t3_y [expr {$t2_y - $back_to_back_gap - $sram_height}]
set t5_y [expr {$t4_y - $back_to_back_gap - $sram_height}]
puts [format "channels CQ and CO %.2f um high, spine %.2f um wide" $channel_height $spine_width]

set slot_x [dict create \
    left $left_x right $right_x first $left_x \
    second [expr {$left_x + $run_width + 2 * $macro_halo}] \
    bottom [expr {$west_column_width - $parent_width}]]
set slot_y [dict create T1 $t1_y T2 $t2_y T3 $t3_y T4 $t4_y T5 $t5_y B1 0.0 W 0.0]

if {[core_x $right_x] + $wide_width + $macro_halo > $core_x0 + $core_width} {
    error "right macro column runs past the core edge"
}
if {[dict get $slot_x second] + $run_width + $macro_halo > $notch_left} {
    error "row B1 runs into the notch"
}

# Place the macros by instance pattern
set orient_names {N R0 FS MX}
foreach {pattern slot orient} $macro_slots {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        puts "floorplan: slot $slot left empty, no macro matches $pattern"
        continue
    }
    if {[llength $found] > 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    lassign [split $slot _] row column
    set x [core_x [dict get $slot_x $column]]
    set y [core_y [dict get $slot_y $row]]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $orient_names $orient] -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s %-3s at (%.2f, %.2f) core (%.2f, %.2f)" [$inst getName] $orient \
        $x $y [expr {$x - $core_x0}] [expr {$y - $core_y0}]]
}

# Stop on a macro that has no slot
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no slot in the floorplan table"
    }
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Make the pad rows
make_fake_io_site -name PadSite -width 1 -height $io_cell_depth
make_fake_io_site -name PadCornerSite -width $io_cell_depth -height $io_cell_depth
make_io_sites -horizontal_site PadSite -vertical_site PadSite -corner_site PadCornerSite \
    -offset [expr {$sealring_offset + $bondpad_size}]

# Find a pad by its port bit or its supply kind and side
proc find_pad {name side} {
    global supply_pad_masters
    if {[dict exists $supply_pad_masters $name]} {
        set master [dict get $supply_pad_masters $name]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match "*_${side}*" [$inst getName]]
                    && [$inst getPlacementStatus] eq "NONE"} {
                return [$inst getName]
            }
        }
        error "no unplaced $master pad left on side $side"
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $name"
}

# Spread pads evenly over a span of a pad row, centres from first to last
proc place_pad_group {row side names first last} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set inst [find_pad $name $side]
        set centre [expr {$first + $index * $step}]
        place_pad -row $row -location [expr {$centre - $::pad_width / 2}] $inst
        incr index
    }
}

# Place the pads
# Half a pad pitch is kept free at each end of a side so that every pad has
# filler on both sides, since some supply pads break the rules where they abut.
set pad_width 80.0
set row_start [expr {$sealring_offset + $bondpad_size + $io_cell_depth}]
set row_end_x [expr {$die_width - $row_start}]
set row_end_y [expr {$die_height - $row_start}]
proc spread {start end count} {
    set pitch [expr {($end - $start) / double($count)}]
    return [list [expr {$start + $pitch / 2}] [expr {$end - $pitch / 2}]]
}
place_pad_group IO_WEST left [lreverse $pads_left] {*}[spread $row_start $row_end_y [llength $pads_left]]
place_pad_group IO_NORTH top $pads_top {*}[spread $row_start $row_end_x [llength $pads_top]]
place_pad_group IO_SOUTH bottom $pads_bottom {*}[spread $row_start $row_end_x [llength $pads_bottom]]
place_pad_group IO_EAST right [lreverse $pads_right_beside_notch] \
    {*}[spread $row_start $notch_y1 [llength $pads_right_beside_notch]]
place_pad_group IO_EAST right [lreverse $pads_right_above_notch] \
    {*}[spread $notch_y1 $row_end_y [llength $pads_right_above_notch]]

# Fill the pad ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_masters
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_cells
remove_io_rows

set_routing_layers -signal $signal_layers

# Swap the flops for scan flops
# Run ahead of the power grid, since scan replacement was seen to crash on IHP
# once the grid exists.
swap_scan_flops
join_clock_gates

write_stage 2_1_floorplan
