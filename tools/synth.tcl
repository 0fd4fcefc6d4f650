# Synthesis of apurimac
# Run from the project root: gatesyn tools/synth.tcl OUT_DIR [PDK_ROOT [UNIT]]

set out [lindex $argv 0]
if {$out eq ""} { error "usage: gatesyn tools/synth.tcl OUT_DIR \[PDK_ROOT \[UNIT\]\]" }
set pdk [lindex $argv 1]
if {$pdk eq ""} {
    set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
}

# Take one unit alone as the top when it is named
# A unit gets the chip's libraries and settings and the clocks of
# constraints/unit.sdc, so that its cells can be counted apart.
set top [lindex $argv 2]
if {$top eq ""} { set top apurimac }

set kit $pdk/ihp-sg13g2/libs.ref
file mkdir $out

# Pin the thread count so that runs repeat
set_thread_count 4

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach ram {256x64 256x32 256x16} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${ram}_c2_bm_bist_slow_1p08V_125C.lib
}

# Read the wiring of the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells that synthesis must not pick
# Pads and clock gates enter only by instantiation. Scan flops come from scan
# insertion in the flow, delay cells from hold repair. The rest are tri-state
# drivers, the bus keeper, and dfrbp_2, which the kit's flow also bars.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources, package first
set sources [list rtl/ejs_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
read_rtl -top $top {*}$sources
link_design $top

# Constrain for the functional mode
if {$top eq "apurimac"} {
    read_sdc -read_dir /opt/signoff constraints/func.sdc

    # Leave the valve link to layout timing
    # Synthesis times clocks as ideal, so it counts the output pad on the lanes but
    # not on the forwarded valve_clk, and sees a 2 ns miss that propagated clocks
    # do not have. The lane registers drive their pads directly, so nothing is
    # left unbuilt, and the false miss no longer steers the rest of the build.
    set_false_path -to [get_ports {valve_data[*] valve_latch}]
} else {
    read_sdc constraints/unit.sdc
}

# Keep the instantiated pads, clock gates and clock muxes as written
# Every kit cell of the RTL is a pad (u_pad_*) or the u_cell of a wrapper.
set kept [get_cells -quiet {u_pad_* *.u_cell}]
if {[llength $kept] > 0} { set_dont_touch $kept }
puts "synth: [llength $kept] instantiated pad, clock gate and clock mux cells kept"

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 100 -format end > $out/endpoints.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/design_rules.rpt
report_self_check > $out/self_check.rpt

# Estimate power without activity
# Inputs toggle at random and no clock tree is built, so this serves to compare
# two builds and not as the chip's power.
report_results -power > $out/power.rpt
report_power >> $out/power.rpt

# Sum the cells by kind
set sums [dict create]
foreach kind {all pads macros flops buffers ties logic} {
    dict set sums $kind count 0
    dict set sums $kind area 0.0
}
set usage [open $out/cells.rpt]
foreach line [split [read $usage] "\n"] {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} continue
    if {$cell eq "cells"} continue
    switch -glob -- $cell {
        sg13g2_IOPad* { set kind pads }
        sg13g2_dfrbp* - sg13g2_sdf* - sg13g2_dlh* - sg13g2_dll* { set kind flops }
        sg13g2_buf_* { set kind buffers }
        sg13g2_tie* { set kind ties }
        sg13g2_* { set kind logic }
        default { set kind macros }
    }
    foreach key [list $kind all] {
        dict set sums $key count [expr {[dict get $sums $key count] + $count}]
        dict set sums $key area [expr {[dict get $sums $key area] + $area}]
    }
}
close $usage
set report [open $out/counts.rpt w]
puts $report [format "%-34s %8s %14s" kind cells "area (um2)"]
foreach {kind label} {
    all "all instances"
    pads "pads"
    macros "SRAMs and black boxes"
    flops "flip-flops and latches"
    logic "logic gates, no buffers or ties"
    buffers "buffers"
    ties "tie cells"
} {
    puts $report [format "%-34s %8d %14.1f" $label [dict get $sums $kind count] [dict get $sums $kind area]]
}
set standard [expr {[dict get $sums all count] - [dict get $sums pads count] - [dict get $sums macros count]}]
puts $report [format "%-34s %8d" "standard cells" $standard]
puts $report [format "%-34s %8d" "standard cells, no buffers or ties" \
    [expr {$standard - [dict get $sums buffers count] - [dict get $sums ties count]}]]
close $report
puts "synth: wrote $out/$top.v"
