source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/scan_leaf.tcl
set database $::env(ECO_CHAINS_DB)
set out $::env(ECO_CHAINS_REPORT)

# DATABASE
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# CHAINS
# Each chain is followed from its scan-in pad to its scan-out mux by the scan inputs alone, so a load that a
# metal-only change adds to a chain net is passed by. The report takes the form of the tree stage's.
set file [open $out.new w]
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [scan_leaf_trace $block $index]
    puts $file "chain $index length [llength $chain] in [lindex $scan_in_pads $index] out add_data\[$index\]"
    foreach flop $chain {
        puts $file "  [$flop getName]"
    }
    lappend lengths [llength $chain]
}
close $file
file rename -force $out.new $out
puts "scan chains of $database: $lengths"
