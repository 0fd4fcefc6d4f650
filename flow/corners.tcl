# Library corners of the hand-off views

# Each corner: cell, pad and SRAM file suffixes. The fast SRAM views are the
# kit's -55 C ones, as in timing repair.
set corner_names {
    slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
    typ  {1p20V_25C  1p2V_3p3V_25C   1p20V_25C}
    fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}

proc corner_libraries {corner} {
    global corner_names platform_dir sram_dir sram_masters
    if {![dict exists $corner_names $corner]} {
        error "unknown corner $corner, expected [join [dict keys $corner_names] {, }]"
    }
    lassign [dict get $corner_names $corner] cell_corner io_corner sram_corner
    set libraries [list \
        $platform_dir/lib/sg13g2_stdcell_${corner}_${cell_corner}.lib \
        $platform_dir/lib/sg13g2_io_${corner}_${io_corner}.lib]
    foreach master $sram_masters {
        lappend libraries $sram_dir/lib/${master}_${corner}_${sram_corner}.lib
    }
    return $libraries
}
