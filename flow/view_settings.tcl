source [file dirname [info script]]/config.tcl
set views $::env(VIEWS_DIR)
set view_checks $views/check
file mkdir $view_checks

# CORNERS
# Each corner is timed with the libraries that sign-off reads there: the flow platform's standard cells, the
# kit's pads and SRAMs, and the bond pad view. The kit's extraction rules are nominal only, so the slow and
# fast corners scale their capacitance by sign-off's spread of 1.12 and 0.88.
set view_corners {
    slow_1p08V_125C {rc max capacitance 1.12 cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C}
    typ_1p20V_25C {rc nom capacitance 1.0 cells typ_1p20V_25C pads typ_1p2V_3p3V_25C srams typ_1p20V_25C}
    fast_1p32V_m40C {rc min capacitance 0.88 cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C}
}
set bond_pad_lib views/bondpad_70x70.lib

proc view_libraries {corner} {
    set names [dict get $::view_corners $corner]
    set libs [list $::platform_dir/lib/sg13g2_stdcell_[dict get $names cells].lib \
        $::kit/sg13g2_io/lib/sg13g2_io_[dict get $names pads].lib]
    foreach master $::sram_masters {
        lappend libs $::kit/sg13g2_sram/lib/${master}_[dict get $names srams].lib
    }
    lappend libs $::bond_pad_lib
}

# NETLISTS
# The bond pads stay in the hand-off netlists, because the extracted port nets end on their pins.
set physical_only_masters [concat $pad_corner_master $pad_filler_masters $fill_masters]

proc read_technology {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
}

