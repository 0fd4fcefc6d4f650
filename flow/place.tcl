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

# Place once to find the flops
# The chains are stitched by location, so a first placement without timing
# gives each flop its place before the chains exist.
global_placement -skip_io -density $place_density
stitch_scan_chains

# Place again with the chains
global_placement -skip_io -density $place_density -routability_driven -timing_driven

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

# Stand the port registers of each clock together, next to their pads
# A register that takes a pad's input or drives a pad's output is timed at
# the pin against its clock's mean arrival at such registers, so the port
# registers of one clock must share the leaves of its tree. The placer pulls
# them towards their wide fanout instead, and standing each at its own pad
# still spread the pixel registers over 760 um and 0.58 ns of arrival. They
# go to the centre of their pads, on the core side, where the tree gives them
# one cluster; legalization finds the nearest free sites.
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
        incr moved_registers
    }
}
puts "placement: $moved_registers port registers moved beside their pads, in [dict size $port_groups] groups by clock"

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
