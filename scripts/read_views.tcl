# Read back a hand-off view

# OpenSTA has no thread setting, and the settings end by setting one.
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set kind [setting_from_env READ_VIEW ""]
set view_file [setting_from_env READ_FILE ""]
set corner [setting_from_env READ_CORNER slow]
set views_dir [setting_from_env VIEWS_DIR $project_dir/build/views]
set chip_netlist [setting_from_env READ_NETLIST $views_dir/apurimac.v]
set work_dir [file join $views_dir read]
file mkdir $work_dir

proc fail {text} {
    puts "read: FAIL $::kind [file tail $::view_file]: $text"
    exit 1
}

proc report {text} {
    puts "read: $::kind [file tail $::view_file]: $text"
}

# Check that the view exists
if {$view_file eq "" || ![file exists $view_file] || [file size $view_file] == 0} {
    fail "no view at '$view_file'"
}

# Run a read and fail on any warning or error it prints
# The reader's own messages are caught, because an SDC or SPEF line that
# names a missing object only warns and would otherwise pass.
proc strict {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    set complaints {}
    foreach line [split $output "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend complaints $line
        }
    }
    if {$failed} {
        lappend complaints $message
    }
    if {[llength $complaints] > 0} {
        foreach line [lrange $complaints 0 9] {
            puts "read:   $line"
        }
        fail "$what gave [llength $complaints] warnings or errors"
    }
}

# Ports of the chip, from the logical netlist's module header
proc chip_ports {netlist} {
    set stream [open $netlist]
    set ports {}
    set in_module 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*module\s+apurimac\M} $line]} {
            set in_module 1
        } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line \
                -> direction range name]} {
            lappend ports [list $name $direction [string trim $range]]
        } elseif {$in_module && [regexp {^\s*(wire|sg13g2_|endmodule)} $line]} {
            break
        }
    }
    close $stream
    return $ports
}

# Board netlist with one instance of the chip, every port wired out
proc write_board {path ports} {
    set stream [open $path w]
    set names {}
    foreach port $ports {
        lappend names [lindex $port 0]
    }
    puts $stream "module board ([join $names {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $stream "  $direction $range $name;"
    }
    set pins {}
    foreach name $names {
        lappend pins ".$name\($name\)"
    }
    puts $stream "  apurimac u_chip ([join $pins {, }]);"
    puts $stream "endmodule"
    close $stream
}

# Clocks and periods of a mode's constraints
proc sdc_clocks {sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set clocks {}
    foreach {all name period port} [regexp -all -inline \
            {create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]} $text] {
        if {![string is double -strict $period]} {
            regexp "set\\s+[string range $period 1 end]\\s+(\\S+)" $text -> period
        }
        lappend clocks $name $period $port
    }
    return $clocks
}

proc worst_ns {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e9}]
}

proc spef_cap_unit {path} {
    set stream [open $path]
    set unit ?
    for {set count 0} {$count < 40 && [gets $stream line] >= 0} {incr count} {
        regexp {^\*C_UNIT\s+(.*)$} $line -> unit
    }
    close $stream
    return $unit
}

switch $kind {
    lef {
        # Load the abstract under a board netlist
        read_lef $tech_lef
        read_lef $view_file
        set master [[ord::get_db] findMaster apurimac]
        if {$master eq "NULL"} {
            fail "no macro apurimac"
        }
        set board $work_dir/board_lef.v
        write_board $board {}
        read_verilog $board
        link_design board
        set inst [[ord::get_db_block] findInst u_chip]
        if {$inst eq "NULL"} {
            fail "the board netlist has no instance of apurimac after linking"
        }
        set signal_pins 0
        set supply_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                incr supply_pins
            } else {
                incr signal_pins
            }
        }
        set layers {}
        foreach obstruction [$master getObstructions] {
            lappend layers [[$obstruction getTechLayer] getName]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set expected 0
        foreach port [chip_ports $chip_netlist] {
            set range [lindex $port 2]
            if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
                incr expected [expr {abs($high - $low) + 1}]
            } else {
                incr expected
            }
        }
        report [format "macro apurimac %.2f x %.2f um, %d signal and %d supply pins, obstructions on %s" \
            [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
            $signal_pins $supply_pins [join [lsort -unique $layers] ,]]
        if {$signal_pins != $expected} {
            fail "$signal_pins signal pins, the netlist has $expected ports"
        }
    }
    netlist {
        # Link the netlist on the kit's LEFs
        read_lefs
        read_verilog $view_file
        link_design apurimac
        set block [ord::get_db_block]
        set counts [dict create all 0 physical 0 pads 0 macros 0]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            dict incr counts all
            if {[regexp {^sg13g2_(fill_|decap_|tap|Filler)} [$master getName]]} {
                dict incr counts physical
            } elseif {[string match sg13g2_IOPad* [$master getName]]} {
                dict incr counts pads
            } elseif {[$master isBlock]} {
                dict incr counts macros
            }
        }
        set ports [llength [$block getBTerms]]
        report [format "linked apurimac: %d instances (%d fill and pad filler, %d pads, %d SRAMs), %d nets, %d ports" \
            [dict get $counts all] [dict get $counts physical] [dict get $counts pads] [dict get $counts macros] \
            [llength [$block getNets]] $ports]
        if {$ports == 0 || [dict get $counts pads] == 0 || [dict get $counts macros] == 0} {
            fail "the linked design lacks ports, pads or SRAMs"
        }
        set physical [string match *_physical.v $view_file]
        if {$physical != ([dict get $counts physical] > 0)} {
            fail "[dict get $counts physical] physical cells in a netlist that should have [expr {$physical ? {them} : {none}}]"
        }
    }
    liberty {
        # Time the model under a board netlist
        strict "read_liberty" {read_liberty $view_file}
        set cell [get_lib_cells -quiet */apurimac]
        if {[llength $cell] != 1} {
            fail "no cell apurimac in the library"
        }
        set ports [chip_ports $chip_netlist]
        set board $work_dir/board_$corner.v
        write_board $board $ports
        strict "read_verilog" {read_verilog $board}
        strict "link_design" {link_design board}
        set clock_ports {}
        foreach {name period port} [sdc_clocks $project_dir/constraints/func.sdc] {
            create_clock -name $name -period $period [get_ports $port]
            lappend clock_ports $port
        }
        set data_inputs {}
        foreach port [get_ports -filter "direction == input"] {
            if {[get_full_name $port] ni $clock_ports} {
                lappend data_inputs $port
            }
        }
        set_input_delay 0 -clock clk_core $data_inputs
        set_output_delay 0 -clock clk_core [get_ports -filter "direction == output"]
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] {
            incr arcs
        }
        set setup [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1]
        set hold [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1]
        report_checks -path_delay min_max -group_path_count 1 -format end
        report [format "cell apurimac, %d pins, %d arc sets, %d setup and %d hold paths timed through the model" \
            [llength [get_lib_pins -of_objects $cell]] $arcs [llength $setup] [llength $hold]]
        if {$arcs == 0 || [llength $setup] == 0 || [llength $hold] == 0} {
            fail "the model times no path"
        }
    }
    spef {
        # Annotate the netlist at the corner and time it
        foreach library [corner_libraries $corner] {
            read_liberty $library
        }
        read_verilog $chip_netlist
        link_design apurimac
        read_sdc $project_dir/constraints/func.sdc
        set_propagated_clock [all_clocks]
        strict "read_spef" {read_spef $view_file}
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set unloaded 0
        set loaded {}
        foreach line [split $annotation "\n"] {
            if {[regexp {^\s+(\S+/\S+)$} $line -> pin_name]} {
                set net [get_nets -quiet -of_objects [get_pins $pin_name]]
                if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                    lappend loaded $pin_name
                } else {
                    incr unloaded
                }
            }
        }
        report_checks -path_delay min_max -format end
        report [format "%s corner, C_UNIT %s, %d drivers without parasitics that drive nothing and %d that drive loads,\
            worst setup %.3f ns, hold %.3f ns" $corner [spef_cap_unit $view_file] $unloaded [llength $loaded] \
            [worst_ns max] [worst_ns min]]
        if {[llength $loaded] > 0} {
            fail "loaded drivers without parasitics: [lrange $loaded 0 4]"
        }
    }
    sdc {
        # Read the mode's constraints on the netlist
        foreach library [corner_libraries slow] {
            read_liberty $library
        }
        read_verilog $chip_netlist
        link_design apurimac
        strict "read_sdc" {read_sdc $view_file}
        set_propagated_clock [all_clocks]
        report_checks -path_delay min_max -format end
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks [format "%s %.3f ns" [get_name $clock] [expr {[get_property $clock period] * 1.0}]]
        }
        set groups [llength [find_timing_paths -path_delay max -group_path_count 100]]
        report "clocks [join $clocks {, }], report_checks found $groups paths"
        if {[llength $clocks] == 0 || $groups == 0} {
            fail "no clock or no timed path"
        }
    }
    default {
        fail "unknown view kind '$kind', expected lef, netlist, liberty, spef or sdc"
    }
}
report "read back"
exit 0
