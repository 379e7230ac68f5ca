# NETS THAT NEIGHBOURS COULD FLIP
# laypnr's repair_design lists no nets: it counts those ahead of set or reset pins or into blocks that switching
# neighbours could flip (RSZ-9970), and warns of the nets ahead of set or reset pins that remain with the worst
# by name and its move as a fraction of the supply (RSZ-9971). The warning is printed once in a session, so the
# repair runs once here. Gives back {found remaining worst_net worst_share}; remaining and the worst are empty
# when no RSZ-9971 came.
proc repair_noise {} {
    with_output_to_variable text {
        repair_design
    }
    puts -nonewline $text
    set found {}
    set remaining {}
    set worst_net {}
    set worst_share {}
    foreach line [split $text \n] {
        if {[string match {*RSZ-9970*} $line]} {
            if {![regexp {^\[INFO RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins} $line -> found]} {
                error "cannot read the repair's line: $line"
            }
        } elseif {[string match {*RSZ-9971*} $line]} {
            if {![regexp {^\[WARNING RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply\.} \
                    $line -> remaining worst_net worst_share]} {
                error "cannot read the repair's line: $line"
            }
        }
    }
    if {$found eq "" && $remaining eq ""} {
        error "the repair printed no count of nets that neighbours could flip (RSZ-9970, RSZ-9971)"
    }
    list $found $remaining $worst_net $worst_share
}
