set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# scan flops by place
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend scan_flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
set scan_flops [lsort -real -index 0 $scan_flops]
set flop_count [llength $scan_flops]

# chains
# each chain takes one band of the core from south to north and back, up
# its western half and down its eastern half, so that both ends lie near
# its ports on the south edge; within a half the flops snake across rows
set band_rows 4
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set bin_height [expr {$band_rows * $row_height}]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set band [lrange $scan_flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set halves [list [lrange $band 0 [expr {$middle - 1}]] [lrange $band $middle end]]
    set order {}
    foreach half $halves direction {increasing decreasing} {
        set keyed {}
        foreach flop $half {
            lassign $flop x y inst
            set bin [expr {int($y / $bin_height)}]
            set across [expr {$bin % 2 ? -$x : $x}]
            lappend keyed [list $bin $across $inst $x $y]
        }
        set keyed [lsort -real -index 1 $keyed]
        set keyed [lsort -integer -index 0 -$direction $keyed]
        lappend order {*}[lmap item $keyed { lrange $item 2 4 }]
    }
    lappend chains $order
}

# stitch
set listing [open $::env(BUILD_DIR)/reports/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tx_um\ty_um"
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach item $order {
        lassign $item inst x y
        [$inst findITerm SI] connect $previous
        set previous [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
        puts $listing [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position [$inst getName] $x $y]
        incr position
    }

    # the RTL ties scan_out low through a tie cell, usually behind a port
    # buffer, which is kept and fed from the chain's last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
        $driver disconnect
        set tail_buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$chain"]
        [$tail_buffer findITerm A] connect $previous
        [$tail_buffer findITerm Y] connect $port_net
        lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found pin_x pin_y
        $tail_buffer setLocation $pin_x [[$block getCoreArea] yMin]
        $tail_buffer setPlacementStatus PLACED
    } else {
        set input [$driver_inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    puts [format "scan chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain [llength $order] $chain $chain]
    incr chain
}
close $listing
