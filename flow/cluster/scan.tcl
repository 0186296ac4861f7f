source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

read_db $build/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# scan twins
# synchronizer stages stay plain, so that no chain passes through a
# crossing's first flop.
set scan_keep_plain {*sync_stage* *reset_stage*}
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

proc keeps_plain {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# flops by clock
# each clock is traced from its port through buffers, inverters and clock
# gates to the register clock pins.
proc clocked_flops {block port} {
    set flops {}
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            }
        }
        set front $next
    }
    return $flops
}

set domain {}
foreach clock {core_clk fabric_clk} {
    foreach inst [clocked_flops $block $clock] {
        dict set domain [$inst getName] $clock
    }
}

# swap
# SDFH has QN only, as DFFHQN has, so no flop needs an inverter. each twin
# takes its flop's place and column region, and detailed placement makes
# room for the wider cell.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} continue
    if {![dict exists $scan_twins $base] || [keeps_plain $name $scan_keep_plain]} continue
    if {![dict exists $domain $name]} {
        error "$name is clocked by neither core_clk nor fabric_clk"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster "[dict get $scan_twins $base]_$suffix"] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    lassign $location x y
    dict lappend scan_flops [dict get $domain $name] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $scan_flop]
}
puts "scan swap: [llength [dict get $scan_flops core_clk]] core flops,\
    [llength [dict get $scan_flops fabric_clk]] fabric flops"

# chain order
# A segment runs up the western half of its band and down the eastern half,
# so that it starts and ends at the band's south end. within a half the
# flops snake across bins of four rows.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set bin_height [expr {4 * $row_height}]

proc chain_order {band bin_height} {
    set band [lsort -real -index 0 $band]
    set middle [expr {[llength $band] / 2}]
    set order {}
    foreach half [list [lrange $band 0 [expr {$middle - 1}]] [lrange $band $middle end]] \
        direction {increasing decreasing} {
        set keyed {}
        foreach flop $half {
            lassign $flop x y inst
            set bin [expr {int($y / $bin_height)}]
            lappend keyed [list $bin [expr {$bin % 2 ? -$x : $x}] $inst $x $y]
        }
        set keyed [lsort -real -index 1 $keyed]
        set keyed [lsort -integer -index 0 -$direction $keyed]
        lappend order {*}[lmap item $keyed { lrange $item 2 4 }]
    }
    return $order
}

proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    }
    return $parts
}

# stitch
# each flop's SI takes the net before it, and its QN starts the next link.
proc stitch {block order first_net} {
    set previous $first_net
    foreach item $order {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# the cell that drives a net, through any buffers, back to its source
proc source_pin {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

# tail buffer
# A chain's last flop may drive functional logic too, so a buffer behind its
# QN carries the chain to the port, as every port that switches needs.
proc tail_buffer {block tail_net port_net name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $buffer setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    $buffer setPlacementStatus PLACED
}

# core segments
# segment 4c+i runs from the scan_out[i] pin of tile (1, c), which the RTL
# wires to port scan_out[4c+i], through the spine flops of column c to that
# port. columns take equal shares of the spine's flops in order of x, and a
# column's share is cut into four bands of x, one for each segment.
set listing [open $build/reports/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tx_um\ty_um"
set columns [split_even [lsort -real -index 0 [dict get $scan_flops core_clk]] 4]
for {set column 0} {$column < 4} {incr column} {
    set bands [split_even [lsort -real -index 0 [lindex $columns $column]] 4]
    for {set index 0} {$index < 4} {incr index} {
        set chain [expr {4 * $column + $index}]
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set tile_pin [source_pin $port_net]
        if {$tile_pin eq "" || [[[$tile_pin getInst] getMaster] getName] ne $tile_cell
            || [[$tile_pin getMTerm] getName] ne "scan_out\[$index\]"} {
            error "scan_out\[$chain\] is not fed by a tile's scan_out\[$index\]"
        }

        # the tile pin gets a net of its own, and the net that it leaves,
        # which reaches the port, is driven from the segment's last flop.
        set tile_net [$tile_pin getNet]
        $tile_pin disconnect
        set segment_net [odb::dbNet_create $block "scan_segment_$chain"]
        $tile_pin connect $segment_net
        set order [chain_order [lindex $bands $index] $bin_height]
        set last [stitch $block $order $segment_net]
        tail_buffer $block $last $tile_net "scan_out_buffer_$chain"

        set position 0
        foreach item $order {
            lassign $item inst x y
            puts $listing [format "%d\t%d\t%s\t%.3f\t%.3f" $chain $position [$inst getName] $x $y]
            incr position
        }
        puts [format "scan segment %d: %d flops, %s scan_out\[%d\] to scan_out\[%d\]" \
            $chain [llength $order] [[$tile_pin getInst] getName] $index $chain]
    }
}

# fabric chain
# scan_in[16] is unread in the RTL and scan_out[16] tied low, so the chain
# takes the input's net, and its tail buffer takes the tie's place.
set fabric_order [chain_order [dict get $scan_flops fabric_clk] $bin_height]
set last [stitch $block $fabric_order [[$block findBTerm "scan_in\[16\]"] getNet]]
set tie [source_pin [[$block findBTerm "scan_out\[16\]"] getNet]]
if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan_out\[16\] is not tied in the netlist"
}
set tie_net [$tie getNet]
odb::dbInst_destroy [$tie getInst]
tail_buffer $block $last $tie_net "scan_out_buffer_16"
set position 0
foreach item $fabric_order {
    lassign $item inst x y
    puts $listing [format "%d\t%d\t%s\t%.3f\t%.3f" 16 $position [$inst getName] $x $y]
    incr position
}
close $listing
puts "scan chain 16: [llength $fabric_order] fabric flops, scan_in\[16\] to scan_out\[16\]"

# legalize
global_connect
detailed_placement
check_placement

write_db $build/scan.odb
write_def $build/scan.def
