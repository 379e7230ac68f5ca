# ECO TIMING TABLE
# The worst setup and hold slack of every scene, through every changed net and at or through every pin that the
# ECO moved, one figure a line. The same table is written for the start database, so that the report can set them side by side.
proc eco_timing_table {path nets_file pins_file} {
    set nets {}
    set file [open $nets_file]
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            lappend nets [lindex [split $line " "] 0]
        }
    }
    close $file
    set file [open $pins_file]
    set pins {}
    foreach line [split [string trim [read $file]] \n] {
        if {![regexp {^(\S+) (to|through)$} [string trim $line] -> pin end]} {
            error "cannot read '$line' in $pins_file"
        }
        lappend pins $pin $end
    }
    close $file

    set out [open $path w]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach delay {max min} {
            puts $out "scene $scene $delay [worst_slack_of $scene $delay {}]"
            foreach net $nets {
                set objects [get_nets -quiet $net]
                set slack absent
                if {[llength $objects]} {
                    set slack [worst_slack_of $scene $delay [list -through $objects]]
                }
                puts $out "net $net $scene $delay $slack"
            }
            foreach {pin end} $pins {
                set objects [get_pins -quiet $pin]
                if {![llength $objects]} {
                    error "pin $pin is not in the design"
                }
                puts $out "pin [string map [list "\\" ""] $pin] $scene $delay [worst_slack_of $scene $delay [list -$end $objects]]"
            }
        }
    }
    close $out
}

# Worst slack of the paths that the options select, or "none" where no constrained path passes.
proc worst_slack_of {scene delay options} {
    set worst none
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$options] {
        set slack [$path slack]
        if {$slack eq "" || abs($slack) > 1e20} continue
        set slack [expr {$slack * 1e9}]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    format %.3f $worst
}

# START DATABASE
# Run on its own, the script times the start database on its own sign-off parasitics.
if {![info exists ::eco_final]} {
    source [file dirname [info script]]/config.tcl
    set ::clock_tree_built 1
    set eco_out $::env(ECO_OUT)
    set dir $eco_out/start
    file mkdir $dir
    set slow_libs [lreplace $slow_libs 0 0 $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set fast_libs [lreplace $fast_libs 0 0 $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    load_scenes final
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {corner scale} $rc_scale {
            if {[string match *$corner $scene]} {
                read_spef -corner $scene $flow_out/final/$design.$corner.spef
            }
        }
    }
    eco_timing_table $dir/timing.txt $eco_out/rewire/changed_nets.txt $eco_out/rewire/pins.txt
}
