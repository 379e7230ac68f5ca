source [file dirname [info script]]/view_settings.tcl

# The open timer's with_output_to_variable runs its commands in a scope of its own and drops their errors, so
# messages are taken here instead.
proc captured {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} result options]
    set text [sta::redirect_string_end]
    if {$failed} {
        return -options $options "$result\n$text"
    }
    return $text
}

# The netlist is timed at the slow corner against one mode's constraints. The summary is written twice, once
# from the hand-off SDC and once from the project's own, and the two must agree.
set sdc $::env(VIEW_SDC)
set report $::env(VIEW_REPORT)
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
foreach lib [view_libraries slow_1p08V_125C] {
    read_liberty $lib
}
read_technology
check_messages [captured {
    read_verilog $views/$design.v
    link_design $design
}] $views/$design.v
if {$spef ne ""} {
    check_messages [captured {read_spef $spef}] $spef
}
check_messages [captured {read_sdc $sdc}] $sdc
if {![llength [all_clocks]]} {
    error "$sdc defines no clock"
}
set_propagated_clock [all_clocks]

set lines [list "constraints $sdc" "netlist $views/$design.v" "parasitics [expr {$spef eq "" ? "none" : $spef}]" ""]
lappend lines "CLOCKS"
foreach clock [all_clocks] {
    lappend lines [format "%-6s period %.3f ns, sources %s" [get_name $clock] [get_property $clock period] \
        [join [lmap pin [get_property $clock sources] {get_full_name $pin}]]]
}
lappend lines "" "WORST PATH OF EACH GROUP"
foreach delay {max min} {
    set text [captured {report_checks -path_delay $delay -format end -group_path_count 1}]
    foreach {line group} [regexp -all -inline -line {^\S+ group (.+)$} $text] {
        set start [string first $line $text]
        regexp -line -start $start {^(\S+).*?\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> endpoint slack
        lappend lines [format "%-5s %-14s %8s ns  %s" $delay $group $slack $endpoint]
    }
}
lappend lines "" "CHECK_SETUP"
lappend lines {*}[split [string trim [captured {check_setup -verbose}]] \n]
write_report $report $lines
