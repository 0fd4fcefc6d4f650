# Clock-tree check of the routed, extracted layout
#
# Run by the static timer, one corner and one mode a session (with several
# corners loaded, a generated clock's latency mixes them). It reads the routed
# netlist, the sign-off run's parasitics of the corner, the constraints of the
# mode and the plan of the trees, measures the arrival of every clock at every
# register and SRAM clock pin (scripts/clock_sinks.tcl says how), and holds
# each group of sinks to its row of the plan:
#   sinks          at least min_sinks sinks in the group
#   insertion      the latest arrival at most insertion_max_ns
#   skew           latest less earliest arrival at most skew_max_ns
#   balance        where balanced_with names another group of the same clock
#                  or of clk_core, this group's mean less that one's within
#                  offset_max_ns of offset_ns
# A group is a clock and the tree that feeds its sinks (clk_core, pix_clk,
# ring_clk, valve_div), and for a clock that feeds several trees also "all",
# every sink of the clock but the groups below. A clock divider (a register
# whose output feeds a clock mux) is clocked early on purpose, so that the
# tree below the mux lines up with the others, and forms the group "divider"
# of its clock; the SRAMs are clocked early on purpose for their read paths
# and their inputs' hold, and form the group "sram". A group that is
# measured but has no row, a row that finds no group, a sink without a clock
# or an arrival, and a sink on no known tree all fail the check. So do a name
# of the parasitics that the netlist lacks and a net that they leave without
# parasitics, unless the net has no wire: the pad ring, where the pad cells
# abut their bond pads, and an output that drives nothing.
#
# Settings, from the environment:
#   CLOCK_NETLIST  routed netlist
#   CLOCK_SPEF     parasitics of the corner, from the sign-off run
#   CLOCK_SDC      constraints of the mode
#   CLOCK_MODE     func or shift
#   CLOCK_CORNER   slow or fast
#   CLOCK_PLAN     plan of the trees (doc/clock_plan.csv)
#   CLOCK_REPORT   file that gets the figures, one line a group

if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source $flow_dir/corners.tcl
source [file join $script_dir clock_sinks.tcl]
package require csv

proc fail_run {text} {
    puts "clock trees: FAIL $text"
    exit 1
}

foreach name {CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_PLAN CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "setting $name is missing"
    }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
foreach name {CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_PLAN} {
    if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
        fail_run "$name: no file at '$::env($name)'"
    }
}

# Read the plan rows of this mode and corner
set plan [dict create]
set channel [open $::env(CLOCK_PLAN)]
set header {}
set columns {mode corner clock tree min_sinks insertion_max_ns skew_max_ns balanced_with offset_ns offset_max_ns}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    set fields [lmap field [csv::split $line] {string trim $field}]
    if {$header eq ""} {
        set header $fields
        if {$header ne $columns} {
            fail_run "plan: header '$line' is not '[join $columns ,]'"
        }
        continue
    }
    if {[llength $fields] != [llength $header]} {
        fail_run "plan: cannot parse line: $line"
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key $value
    }
    foreach key {min_sinks insertion_max_ns skew_max_ns} {
        if {![string is double -strict [dict get $row $key]]} {
            fail_run "plan: $key is no number in line: $line"
        }
    }
    if {[dict get $row balanced_with] ne ""} {
        foreach key {offset_ns offset_max_ns} {
            if {![string is double -strict [dict get $row $key]]} {
                fail_run "plan: $key is no number in line: $line"
            }
        }
    }
    if {[dict get $row mode] eq $mode && [dict get $row corner] eq $corner} {
        set key "[dict get $row clock] [dict get $row tree]"
        if {[dict exists $plan $key]} {
            fail_run "plan: two rows for $mode $corner $key"
        }
        dict set plan $key $row
    }
}
close $channel
if {![dict size $plan]} {
    fail_run "plan: no row for mode $mode at corner $corner"
}

# Read the design at one corner
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design apurimac

# Read the parasitics and hold their names to the netlist
sta::redirect_string_begin
set failed [catch {read_spef $::env(CLOCK_SPEF)} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    fail_run "parasitics: $::env(CLOCK_SPEF) could not be read: $result"
}
set unknown [regexp -all -line {^Warning \d+: .* not found\.$} $messages]
if {$unknown} {
    fail_run "parasitics: $unknown names of $::env(CLOCK_SPEF) are not in $::env(CLOCK_NETLIST)"
}

# Check that every net with a wire has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
        set expected($section) $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        lappend $section $name
    } elseif {[string trim $line] ne ""} {
        fail_run "parasitics: cannot parse the annotation report line: $line"
    }
}
foreach section {unannotated partial} {
    if {![info exists expected($section)] || $expected($section) != [llength [set $section]]} {
        fail_run "parasitics: the annotation report's count of $section drivers is missing or does not match its list"
    }
}
set wireless 0
set bare {}
foreach name $unannotated {
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        lappend bare $name
        continue
    }
    set pins [get_pins -of_objects $net]
    set pin_names [lmap pin $pins {get_property $pin name}]

    # Accept a net of the pad ring: the pad cells abut their bond pads, so
    # such a net holds only pins named pad and has no wire to extract.
    set pad_ring [expr {[llength $pins] > 0 && [lsearch -not -exact $pin_names pad] < 0}]
    set unloaded [expr {[llength $pins] == 1 && [get_ports -quiet [get_full_name $net]] eq ""}]
    if {$pad_ring || $unloaded} {
        incr wireless
    } else {
        lappend bare $name
    }
}
set missing [expr {[llength $bare] + [llength $partial]}]
foreach name [lrange [concat $bare $partial] 0 19] {
    puts "clock trees: no parasitics on the net of $name"
}
if {$missing > 20} {
    puts "clock trees: and [expr {$missing - 20}] nets more"
}
if {$missing} {
    fail_run "parasitics: $missing nets of $::env(CLOCK_NETLIST) lack parasitics in $::env(CLOCK_SPEF) ([llength $partial] of them in part), besides $wireless without wire"
}
puts "clock trees: parasitics on every net but $wireless without wire"

read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Measure
set rows [clock_sinks::measure]
set groups [dict create]
set everything [dict create]
set trees_of [dict create]
set faults 0
foreach row $rows {
    lassign $row name clock tree class arrival
    if {$clock eq "none"} {
        puts "clock trees: sink without a clock: $name"
        incr faults
        continue
    }
    if {$arrival eq ""} {
        puts "clock trees: no rising arrival of $clock at $name"
        incr faults
        continue
    }
    if {$tree ni {clk_core pix_clk ring_clk valve_div}} {
        puts "clock trees: $name is on no known tree ($tree)"
        incr faults
        continue
    }
    if {$class in {divider sram}} {
        # A divider and the SRAMs are clocked early on purpose and have rows
        # of their own
        dict lappend groups "$clock $class" [list $arrival $name $class]
        continue
    }
    dict lappend groups "$clock $tree" [list $arrival $name $class]
    dict lappend everything $clock [list $arrival $name $class]
    dict set trees_of $clock $tree 1
}
# A clock that feeds several trees, as scan_clk does, is a group "all" too
dict for {clock members} $everything {
    if {[dict size [dict get $trees_of $clock]] > 1} {
        dict set groups "$clock all" $members
    }
}
if {![dict size $groups]} {
    fail_run "no sink was measured"
}

# Hold each group to its row
set report [open $::env(CLOCK_REPORT) w]
puts $report "# Clock trees, mode $mode, corner $corner: arrivals in ns from the clock's source pin"
puts $report "# Written by scripts/check_clock_trees.tcl from $::env(CLOCK_NETLIST), $::env(CLOCK_SPEF) and $::env(CLOCK_SDC)"
puts $report "mode,corner,clock,tree,sinks,registers_ungated,registers_gated,srams,min_ns,mean_ns,max_ns,skew_ns,earliest,latest,verdict"
set means [dict create]
dict for {key members} $groups {
    set values [lmap member $members {lindex $member 0}]
    dict set means $key [lindex [clock_sinks::figures $values] 2]
}
set misses 0
foreach key [lsort [dict keys $groups]] {
    lassign $key clock tree
    set members [lsort -real -index 0 [dict get $groups $key]]
    lassign [clock_sinks::figures [lmap member $members {lindex $member 0}]] count low mean high
    set skew [expr {$high - $low}]
    set classes [dict create ungated 0 gated 0 sram 0]
    foreach member $members {
        dict incr classes [lindex $member 2]
    }
    set verdict pass
    set why {}
    if {![dict exists $plan $key]} {
        set verdict MISS
        lappend why "no row in the plan"
    } else {
        set row [dict get $plan $key]
        if {$count < [dict get $row min_sinks]} {
            set verdict MISS
            lappend why "$count sinks, fewer than [dict get $row min_sinks]"
        }
        if {$high > [dict get $row insertion_max_ns]} {
            set verdict MISS
            lappend why [format "insertion %.3f ns over %.3f" $high [dict get $row insertion_max_ns]]
        }
        if {$skew > [dict get $row skew_max_ns]} {
            set verdict MISS
            lappend why [format "skew %.3f ns over %.3f" $skew [dict get $row skew_max_ns]]
        }
        set other [dict get $row balanced_with]
        if {$other ne ""} {
            set other_key [expr {[dict exists $means "$clock $other"] ? "$clock $other" : "$other $other"}]
            if {![dict exists $means $other_key]} {
                set verdict MISS
                lappend why "no group $other to balance against"
            } else {
                set offset [expr {$mean - [dict get $means $other_key]}]
                if {abs($offset - [dict get $row offset_ns]) > [dict get $row offset_max_ns]} {
                    set verdict MISS
                    lappend why [format "mean %.3f ns off that of %s, aimed at %.3f +-%.3f" $offset $other_key \
                        [dict get $row offset_ns] [dict get $row offset_max_ns]]
                }
            }
        }
        dict unset plan $key
    }
    set line [format "%-6s %-5s %-10s %-10s sinks %5d (ungated %d, gated %d, SRAM %d) insertion min %.3f mean %.3f max %.3f skew %.3f: %s" \
        $mode $corner $clock $tree $count [dict get $classes ungated] [dict get $classes gated] [dict get $classes sram] \
        $low $mean $high $skew $verdict]
    if {[llength $why]} {
        append line " ([join $why {; }])"
        incr misses
    }
    puts "clock trees: $line"
    puts $report [join [list $mode $corner $clock $tree $count [dict get $classes ungated] [dict get $classes gated] \
        [dict get $classes sram] [format %.4f $low] [format %.4f $mean] [format %.4f $high] [format %.4f $skew] \
        [lindex $members 0 1] [lindex $members end 1] $verdict] ,]
}
dict for {key row} $plan {
    puts "clock trees: $mode $corner $key: MISS (a row of the plan with no sink)"
    incr misses
}
close $report
if {$faults || $misses} {
    puts "clock trees: FAIL $mode $corner: $misses groups off the plan, $faults sinks not measured"
    exit 1
}
puts "clock trees: PASS $mode $corner"
exit 0
