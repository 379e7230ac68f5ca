source [file dirname [info script]]/../flow/config.tcl

# LIBRARIES AND LAYOUT
# Power is taken at the typical corner, as sign-off takes it. The SRAMs' typical views are the kit's.
set stage $::env(POWER_STAGE)
set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
    lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $typical_libs {
    read_liberty $lib
}
read_db $flow_out/$stage/$design.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set spef $flow_out/$stage/$design.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef), nominal"
} else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ACTIVITY
# Clocks toggle at their own period. Without a workload's activity every other net gets the default below,
# transitions per clk period, and the clock gates are taken as always enabled.
set data_activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : 0.1}]
set_power_activity -global -activity $data_activity -duty 0.5
set_power_activity -input -activity $data_activity -duty 0.5

# REPORT
with_output_to_variable text {
    report_power -digits 5
}
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        puts $text
        error "report_power gives no $group row"
    }
    dict set groups $group [list $internal $switching $leakage $total]
}
set total [lindex [dict get $groups Total] 3]
set lines {}
lappend lines "CLOCK POWER REPORT" \
    "design $design" \
    "database $flow_out/$stage/$design.odb" \
    "parasitics $parasitics" \
    "corner typical, [file rootname [file tail [lindex $typical_libs 0]]]" \
    "activity clocks at their period, other nets $data_activity per clk period, duty 0.5" "" \
    "GROUPS" "group internal_mw switching_mw leakage_mw total_mw share"
dict for {group values} $groups {
    lassign $values internal switching leakage sum
    lappend lines [format "%s %.3f %.3f %.4f %.3f %.4f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] [expr {$sum * 1e3}] [expr {$sum / $total}]]
}
lappend lines "" "END"

set file [open $::env(POWER_REPORT) w]
puts $file [join $lines \n]
close $file
puts $text
puts [join $lines \n]
