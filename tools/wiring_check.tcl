# WIRING CHECK
# laypnr's own check for opens, dead ends, rings and joints by metal alone. It sets wiring_faults to the count and
# wiring_lines to one entry a fault: kind, net, layer, x and y in microns.
with_output_to_variable wiring_text {
    set wiring_faults [check_wiring -verbose]
}
set wiring_lines {}
foreach line [split $wiring_text \n] {
    if {[regexp {^\[INFO } $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\S+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
        error "cannot read the wiring check's line: $line"
    }
    lappend wiring_lines [list $kind $net $layer $x $y]
}
if {[llength $wiring_lines] != $wiring_faults} {
    error "the wiring check counts $wiring_faults faults and lists [llength $wiring_lines]"
}
