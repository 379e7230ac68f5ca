source [file dirname [info script]]/config.tcl
load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[[$block findInst u_pad_scan_en.u_io] findITerm p2c] getNet]

# FLOP SWAP
# The scan twin has the pins of the plain flop plus SCD and SCE, which the database will not swap in place,
# so each flop is rebuilt under its own name. SCD holds the flop's own output until the chains are stitched.
array set twin_of $scan_swap
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin_of($master)]} continue
    set name [$inst getName]
    set pins {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$pin getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_of($master)] $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_q]
    }
    [$flop findITerm SCD] connect [$output getNet]
    incr swapped
}
global_connect

# Every register must now be a scan flop.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl\[hl\]* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
puts "$swapped flops swapped for scan flops"

source [file dirname [info script]]/spares.tcl

check_constraints [stage_dir scan]/check_setup.rpt
check_macros
save_stage scan
