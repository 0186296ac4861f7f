source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/placed.odb
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc um {value} {
    ord::dbu_to_microns $value
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

# registers by clock
# each clock is traced from its port through buffers, inverters and clock
# gates to the register clock pins, as the scan stage traces it.
proc clock_registers {block port} {
    set found {}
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
                    lappend found $inst
                }
            }
        }
        set front $next
    }
    return $found
}

set clocks {fabric_clk core_clk}
set registers {}
foreach clock $clocks {
    dict set registers $clock {}
    foreach inst [clock_registers $block $clock] {
        lassign [$inst getLocation] x y
        dict lappend registers $clock [list [um $x] [um $y] [$inst getName]]
    }
    puts [format "spares: %d %s registers" [llength [dict get $registers $clock]] $clock]
}

# candidate points
# every eighth row of the spine, at 2 um steps and 3 um in from the ends of
# each row piece, so that an island can stand on the row it is put on.
set row_points {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_points [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_points]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set candidates {}
for {set index 4} {$index < [llength $row_ys]} {incr index 8} {
    set y [lindex $row_ys $index]
    foreach piece [dict get $row_points $y] {
        lassign $piece x0 x1
        for {set x [expr {$x0 + 3.0}]} {$x <= $x1 - 3.0} {set x [expr {$x + 2.0}]} {
            lappend candidates [list $x [um $y]]
        }
    }
}
puts "spares: [llength $candidates] candidate points on [llength $row_ys] rows"

# registers gathered into 1 um bins, each with its count
proc binned {points} {
    set bins {}
    foreach point $points {
        dict incr bins "[expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]"
    }
    dict for {key count} $bins {
        lappend found [list {*}$key $count]
    }
    return $found
}

# greedy cover
# the candidate that reaches the most registers not yet within radius of an
# island is taken, until every register is reached or limit islands stand.
# an island taken early whose registers all lie within reach of later ones
# is then dropped again.
proc reached_by {targets point radius} {
    lassign $point px py
    set near {}
    set index 0
    foreach target $targets {
        if {abs([lindex $target 0] - $px) + abs([lindex $target 1] - $py) <= $radius} {
            lappend near $index
        }
        incr index
    }
    return $near
}

proc greedy_cover {targets candidates radius taken limit} {
    set count [lrepeat [llength $targets] 0]
    foreach point $taken {
        foreach index [reached_by $targets $point $radius] {
            lset count $index [expr {[lindex $count $index] + 1}]
        }
    }
    set open {}
    set index 0
    foreach target $targets {
        if {[lindex $count $index] == 0} {
            dict set open $index [lindex $target 2]
        }
        incr index
    }
    set reach [lmap candidate $candidates {reached_by $targets $candidate $radius}]

    set chosen {}
    while {[dict size $open] && [llength $chosen] < $limit} {
        set best -1
        set best_gain 0
        set at 0
        foreach near $reach {
            set gain 0
            foreach index $near {
                if {[dict exists $open $index]} {
                    incr gain [dict get $open $index]
                }
            }
            if {$gain > $best_gain} {
                set best $at
                set best_gain $gain
            }
            incr at
        }
        if {$best < 0} {
            error "[dict size $open] register bins lie beyond $radius um of every candidate point"
        }
        lappend chosen $best
        foreach index [lindex $reach $best] {
            dict unset open $index
            lset count $index [expr {[lindex $count $index] + 1}]
        }
    }

    set kept {}
    foreach best [lreverse $chosen] {
        set needed 0
        foreach index [lindex $reach $best] {
            if {[lindex $count $index] < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept [lindex $candidates $best]
        } else {
            foreach index [lindex $reach $best] {
                lset count $index [expr {[lindex $count $index] - 1}]
            }
        }
    }
    return [lreverse $kept]
}

# islands
# fabric_clk's few registers are covered first, with at least
# spare_fabric_islands islands. the control units then get islands of
# core_clk flops near the centroids of their registers, at the points whose
# farthest centroid is nearest. core_clk's cover counts those in, and the
# rest go where core registers lie farthest from a spare flop, until
# spare_islands stand. covers take spare_cover, the reach less room for
# legalization, and the units spare_unit_target.
proc points_of {islands clock} {
    lmap island $islands {
        if {[lindex $island 2] ne $clock} continue
        lrange $island 0 1
    }
}

set islands {}
set fabric [binned [dict get $registers fabric_clk]]
foreach point [greedy_cover $fabric $candidates $spare_cover {} 1000] {
    lappend islands [list {*}$point fabric_clk]
}
set more [expr {$spare_fabric_islands - [llength $islands]}]
if {$more > 0} {
    foreach point [greedy_cover $fabric $candidates [expr {$spare_cover / 4}] [points_of $islands fabric_clk] $more] {
        lappend islands [list {*}$point fabric_clk]
    }
}
puts "spares: [llength $islands] fabric_clk islands"

set unit_centres {}
foreach unit $spare_units {
    set points {}
    foreach clock $clocks {
        foreach register [dict get $registers $clock] {
            if {[string match $unit.* [lindex $register 2]]} {
                lappend points $register
            }
        }
    }
    dict set unit_centres $unit [mean_point $points]
}
proc units_short {islands} {
    global unit_centres spare_unit_islands spare_unit_target
    set short {}
    dict for {unit centre} $unit_centres {
        set near 0
        foreach island $islands {
            if {[distance $island $centre] <= $spare_unit_target} {
                incr near
            }
        }
        if {$near < $spare_unit_islands} {
            lappend short $unit
        }
    }
    return $short
}
set by_reach [lsort -real -index 1 [lmap candidate $candidates {
    list $candidate [tcl::mathfunc::max {*}[lmap centre [dict values $unit_centres] {distance $candidate $centre}]]
}]]
foreach item $by_reach {
    if {![llength [units_short $islands]]} break
    set candidate [lindex $item 0]
    set crowded 0
    foreach island $islands {
        if {[distance $island $candidate] < $spare_island_spacing} {
            set crowded 1
            break
        }
    }
    if {!$crowded} {
        lappend islands [list {*}$candidate core_clk]
    }
}
if {[llength [units_short $islands]]} {
    error "no room for $spare_unit_islands islands within $spare_unit_target um of [units_short $islands]"
}
puts "spares: [llength $islands] islands with the control units'"

set core [binned [dict get $registers core_clk]]
foreach point [greedy_cover $core $candidates $spare_cover [points_of $islands core_clk] 1000] {
    lappend islands [list {*}$point core_clk]
}
puts "spares: [llength $islands] islands after the core_clk cover"
set more [expr {$spare_islands - [llength $islands]}]
if {$more > 0} {
    foreach point [greedy_cover $core $candidates [expr {$spare_cover / 2}] [points_of $islands core_clk] $more] {
        lappend islands [list {*}$point core_clk]
    }
}
set islands [lsort -real -index 1 $islands]
set islands [lsort -real -index 0 $islands]

# island cells
# an island's cells stand in four rows around its point, the flops in the
# middle of the two middle rows, and detailed placement then legalizes
# them among the placed cells. nor-type cells take TIEHI on their inputs,
# so that their pull-up stacks are off, and the others, the flops' D
# included, take TIELO.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set site_width [um $site_dbu]
proc master_of {cell} {
    [ord::get_db] findMaster ${cell}_$::spare_vt_suffix
}

proc island_lanes {mix} {
    set lanes {{} {} {} {}}
    set flops {}
    set index 0
    foreach {type cell count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            if {$type eq "dff"} {
                lappend flops [list $type $cell $k]
                continue
            }
            set lane [expr {$index % 4}]
            lset lanes $lane [concat [lindex $lanes $lane] [list [list $type $cell $k]]]
            incr index
        }
    }
    foreach flop $flops lane {1 2} {
        set items [lindex $lanes $lane]
        lset lanes $lane [linsert $items [expr {[llength $items] / 2}] $flop]
    }
    return $lanes
}

# room around each island
# an island goes in after global placement, and legalizing it among the
# placed cells packs its rows full, so that a later change finds the spares'
# pins shut in by their neighbours' wiring. so each island's rows and a halo
# of spare_halo_x um and spare_halo_rows rows around them are first kept
# clear by a placement blockage, the placement moves on from where it stands
# around them, and the islands' cells then stand in the cleared boxes, fixed,
# with the blockages kept so that no repair or tree buffer fills the halo.
proc island_box {ix iy lanes} {
    global site_width row_height
    set widest 0.0
    foreach items $lanes {
        set width [tcl::mathop::+ {*}[lmap item $items {expr {[um [[master_of [lindex $item 1]] getWidth]] + $::spare_gap_sites * $site_width}}]]
        set widest [expr {max($widest, $width)}]
    }
    list [expr {$ix - $widest / 2}] [expr {$iy - 2 * $row_height}] [expr {$ix + $widest / 2}] [expr {$iy + 2 * $row_height}]
}
set number 0
set halos {}
set island_boxes {}
foreach island $islands {
    lassign $island ix iy clock
    set mix [concat $spare_mix [lindex $spare_extras [expr {$number % [llength $spare_extras]}]]]
    lassign [island_box $ix $iy [island_lanes $mix]] x0 y0 x1 y1
    lappend island_boxes [list $x0 $y0 $x1 $y1]
    set box [list [ord::microns_to_dbu [expr {$x0 - $spare_halo_x}]] [ord::microns_to_dbu [expr {$y0 - $spare_halo_rows * $row_height}]] \
        [ord::microns_to_dbu [expr {$x1 + $spare_halo_x}]] [ord::microns_to_dbu [expr {$y1 + $spare_halo_rows * $row_height}]]]
    lappend halos [odb::dbBlockage_create $block {*}$box]
    incr number
}
global_placement -incremental -density $place_density -random_seed $place_seed
foreach halo $halos {
    odb::dbBlockage_destroy $halo
}
puts "spares: [llength $halos] halos cleared"

set number 0
foreach island $islands {
    lassign $island ix iy clock
    set ties {}
    foreach type {tielo tiehi} {
        dict set ties $type [odb::dbNet_create $block spare_island${number}_$type]
    }
    set mix [concat $spare_mix [lindex $spare_extras [expr {$number % [llength $spare_extras]}]]]

    foreach items [island_lanes $mix] lane {0 1 2 3} {
        set width [tcl::mathop::+ {*}[lmap item $items {expr {[um [[master_of [lindex $item 1]] getWidth]] + $spare_gap_sites * $site_width}}]]
        set x [ord::microns_to_dbu [expr {$ix - $width / 2}]]
        set y [ord::microns_to_dbu [expr {$iy + ($lane - 2) * $row_height}]]
        foreach item $items {
            lassign $item type cell k
            set master [master_of $cell]
            set inst [odb::dbInst_create $block $master spare_island${number}_${type}_$k]
            $inst setLocation [expr {$x / $site_dbu * $site_dbu}] $y
            if {[dict exists $row_orients $y]} {
                $inst setOrient [dict get $row_orients $y]
            }
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth] + $spare_gap_sites * $site_dbu}]

            if {$type eq "tielo"} {
                [$inst findITerm L] connect [dict get $ties tielo]
                $inst setDoNotTouch 1
            } elseif {$type eq "tiehi"} {
                [$inst findITerm H] connect [dict get $ties tiehi]
                $inst setDoNotTouch 1
            } elseif {$type eq "dff"} {
                # the flop is left free of dont_touch, so that the tree
                # builder can take it as a sink and the scan stage swap it
                [$inst findITerm D] connect [dict get $ties tielo]
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            } else {
                set tie [expr {$type in $spare_tie_high ? "tiehi" : "tielo"}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $ties $tie]
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    incr number
}
global_connect

# the halos stay clear: blockages around each island's rows, row by row
# and around the fixed taps and end caps, so that legalization and every
# later repair or tree buffer keep out of them
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set b [$inst getBBox]
        lappend fixed_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
}
proc block_band {x0 x1 y0 y1} {
    global block fixed_boxes site_dbu
    set cuts {}
    foreach box $fixed_boxes {
        lassign $box fx0 fy0 fx1 fy1
        if {$fy1 <= $y0 || $fy0 >= $y1 || $fx1 <= $x0 || $fx0 >= $x1} continue
        lappend cuts [list $fx0 $fx1]
    }
    set start $x0
    set made 0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 - $start >= $site_dbu} {
            odb::dbBlockage_create $block $start $y0 $c0 $y1
            incr made
        }
        set start [expr {max($start, $c1)}]
    }
    if {$x1 - $start >= $site_dbu} {
        odb::dbBlockage_create $block $start $y0 $x1 $y1
        incr made
    }
    return $made
}
set hx [ord::microns_to_dbu $spare_halo_x]
set row_dbu [ord::microns_to_dbu $row_height]
set inner [ord::microns_to_dbu $spare_halo_slack]
set blockages 0
foreach box $island_boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set x0 [expr {$x0 - $inner}]
    set x1 [expr {$x1 + $inner}]
    for {set row -$spare_halo_rows} {$row < 4 + $spare_halo_rows} {incr row} {
        set b0 [expr {$y0 + $row * $row_dbu}]
        set b1 [expr {$b0 + $row_dbu}]
        if {$row < 0 || $row >= 4} {
            incr blockages [block_band [expr {$x0 - $hx}] [expr {$x1 + $hx}] $b0 $b1]
        } else {
            incr blockages [block_band [expr {$x0 - $hx}] $x0 $b0 $b1]
            incr blockages [block_band $x1 [expr {$x1 + $hx}] $b0 $b1]
        }
    }
}
puts "spares: $blockages halo blockages"

# legalize
detailed_placement

check_placement

# listing
# places are the cells' origins after legalization, as the placed DEF gives them
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_island(\d+)_} [$inst getName] -> island]} continue
    lassign [$inst getLocation] x y
    set clock -
    if {[[$inst getMaster] isSequential]} {
        set clock [[[$inst findITerm CLK] getNet] getName]
    }
    lappend spares [list $island [$inst getName] [[$inst getMaster] getName] $clock [um $x] [um $y] \
        [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]]
}
set spares [lsort -dictionary -index 1 $spares]
set spares [lsort -integer -index 0 $spares]

set listing [open $reports/spares.tsv w]
puts $listing "instance\tisland\tcell\tclock\tx_um\ty_um"
foreach spare $spares {
    lassign $spare island name cell clock x y
    puts $listing [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" $name $island $cell $clock $x $y]
}
close $listing

# report
set area 0.0
set by_cell {}
set by_island {}
foreach spare $spares {
    lassign $spare island name cell clock x y cell_area
    set area [expr {$area + $cell_area}]
    dict incr by_cell $cell
    dict lappend by_island $island $spare
}
set report [open $reports/spares.rpt w]
puts $report [format "%d islands, %d spare cells, %.2f um2" [dict size $by_island] [llength $spares] $area]
puts $report ""
puts $report [format "%-24s %6s" cell count]
foreach cell [lsort [dict keys $by_cell]] {
    puts $report [format "%-24s %6d" $cell [dict get $by_cell $cell]]
}

set flops {}
set centres {}
foreach island [lsort -integer [dict keys $by_island]] {
    set members [dict get $by_island $island]
    set centre [mean_point [lmap spare $members {lrange $spare 4 5}]]
    dict set centres $island $centre
    foreach spare $members {
        if {[lindex $spare 3] ne "-"} {
            dict lappend flops [lindex $spare 3] [lrange $spare 4 5]
        }
    }
}

puts $report ""
puts $report [format "%-10s %-24s %s" "clock" "registers" "farthest from a spare flop of the clock"]
foreach clock $clocks {
    set worst 0.0
    set worst_name ""
    foreach register [dict get $registers $clock] {
        set nearest 1e9
        foreach flop [dict get $flops $clock] {
            set nearest [expr {min($nearest, [distance $register $flop])}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [lindex $register 2]
        }
    }
    puts $report [format "%-10s %-24d %.1f um (%s), reach %.0f um" $clock [llength [dict get $registers $clock]] \
        $worst $worst_name $spare_reach]
}

puts $report ""
puts $report [format "%-14s %-18s %s" unit "register centroid" "islands within $spare_unit_reach um (centre distance)"]
foreach unit $spare_units {
    set centre [dict get $unit_centres $unit]
    set near {}
    dict for {island point} $centres {
        set gap [distance $point $centre]
        if {$gap <= $spare_unit_reach} {
            lappend near [format "%d (%.1f)" $island $gap]
        }
    }
    puts $report [format "%-14s (%5.1f, %5.1f)     %d: %s" $unit {*}$centre [llength $near] [join $near ", "]]
}

puts $report ""
puts $report [format "%-7s %-18s %-11s %s" island "centre (um)" "flops" "members"]
dict for {island members} $by_island {
    set clock [lsort -unique [lmap spare $members {
        if {[lindex $spare 3] eq "-"} continue
        lindex $spare 3
    }]]
    puts $report [format "%-7d (%5.1f, %5.1f)     %-11s %s" $island {*}[dict get $centres $island] $clock \
        [join [lmap spare $members {regsub {_ASAP7_75t_\w+$} [lindex $spare 2] {}}] " "]]
}

# timing at placement with the islands in
estimate_parasitics -placement
puts $report ""
with_output_to_variable tns {report_tns -digits 1}
puts $report [format "setup at placement with ideal clocks: wns %.1f ps, %s" [sta::worst_slack -max] [string trim $tns]]
close $report

write_db $build/placed.odb
write_def $build/placed.def
