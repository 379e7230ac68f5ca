source [file dirname [info script]]/config.tcl
set views $::env(VIEWS_DIR)
set view_checks [expr {[info exists ::env(VIEW_CHECK_DIR)] ? $::env(VIEW_CHECK_DIR) : "$views/check"}]
file mkdir $view_checks
set view_manifest [expr {[info exists ::env(VIEW_MANIFEST)] ? $::env(VIEW_MANIFEST) : "$view_checks/manifest.txt"}]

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

# MANIFEST
# The database's die, ports and cell counts, against which the read-back checks hold the views.
proc read_manifest {path} {
    set manifest [dict create ports {} supplies {} cells {}]
    set file [open $path]
    foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
            die {dict set manifest die [lrange $line 1 2]}
            port {dict set manifest ports [lindex $line 1] [lindex $line 2]}
            supply {dict set manifest supplies [lindex $line 1] [lindex $line 2]}
            cells {dict set manifest cells [lindex $line 1] [lindex $line 2]}
        }
    }
    close $file
    return $manifest
}

# A view that reads with any warning or error fails its check.
proc check_messages {messages what} {
    puts -nonewline $messages
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        error "$what does not read cleanly: $line"
    }
}

proc compare_pins {found expected what} {
    set faults {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend faults "$name missing"
        } elseif {[dict get $found $name] ne $direction} {
            lappend faults "$name is [dict get $found $name], not $direction"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend faults "$name not in the database"
        }
    }
    if {[llength $faults]} {
        error "$what: [join $faults {, }]"
    }
}

proc write_report {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
