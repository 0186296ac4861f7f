# judging lea_cluster_p512's floorplan on a placed or globally routed database
# (JUDGE_DB placed or groute): the cells and rows of each strip and gap that
# the floorplan wrote to reports/strips.tsv, the congestion of a global route
# of a copy, binned by strip, and the slack of the tile crossings with the
# tile's timing view, against the tile's input budgets.
source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set db $::env(JUDGE_DB)

# a trial's saved DEF may stand in for the stage's database
if {[info exists ::env(JUDGE_DEF)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(JUDGE_DEF)
    set reports $::env(JUDGE_REPORTS)
} else {
    read_db $build/$db.odb
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set tree [expr {$db ne "placed"}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# strips
set strips {}
set channel [open $reports/strips.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name x0 x1 y0 y1
    lappend strips [list $name $x0 $x1 $y0 $y1]
}
close $channel
proc strip_of {x y} {
    foreach strip $::strips {
        lassign $strip name x0 x1 y0 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return other
}

# rows and cells by strip
set names [concat [lmap strip $strips {lindex $strip 0}] other]
foreach name $names {
    dict set row_area $name 0.0
    dict set cell_area $name 0.0
    dict set cell_count $name 0
    dict set tap_area $name 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [ord::dbu_to_microns [$box xMin]]
    set rx1 [ord::dbu_to_microns [$box xMax]]
    set ry0 [ord::dbu_to_microns [$box yMin]]
    set ry1 [ord::dbu_to_microns [$box yMax]]
    set covered 0.0
    foreach strip $strips {
        lassign $strip name x0 x1 y0 y1
        if {$ry0 < $y0 - 1e-6 || $ry1 > $y1 + 1e-6} continue
        set overlap [expr {min($rx1, $x1) - max($rx0, $x0)}]
        if {$overlap > 0} {
            dict set row_area $name [expr {[dict get $row_area $name] + $overlap * ($ry1 - $ry0)}]
            set covered [expr {$covered + $overlap}]
        }
    }
    dict set row_area other [expr {[dict get $row_area other] + ($rx1 - $rx0 - $covered) * ($ry1 - $ry0)}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [strip_of [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        dict set tap_area $name [expr {[dict get $tap_area $name] + $area}]
    } else {
        dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
        dict incr cell_count $name
    }
}

# congestion
# the design is routed globally as route.tcl routes it, congestion allowed,
# and each gcell edge over capacity in its report is binned by strip.
set clock_min_routing_layer M4
set route_layer_adjustment 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set congestion_file $reports/judge_${db}_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
foreach name $names {
    dict set edges $name 0
    dict set excess $name 0
    dict set worst $name 0
}
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set capacity 0
    set usage 0
    while {[gets $channel line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set name [strip_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            dict incr edges $name
            dict incr excess $name [expr {$usage - $capacity}]
            dict set worst $name [expr {max([dict get $worst $name], $usage - $capacity)}]
        }
    }
    close $channel
}

# the stage's own global route (route.tcl), whose report marks the gcell
# edges over the adjusted capacity: binned by strip too
foreach name $names {
    dict set stage_edges $name 0
}
set stage_file $reports/route_congestion.rpt
set stage_marked [expr {$db ne "placed" && [file exists $stage_file]}]
if {$stage_marked} {
    set channel [open $stage_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            dict incr stage_edges [strip_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    close $channel
}

# crossings
# the worst path into each tile's bundle and boundary pins: its arrival
# against the tile's input budget (605 and 675 ps), and its slack with the
# tile's timing view, which stands in for the flat slack.
if {$db eq "placed"} {
    estimate_parasitics -placement
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
# with the tree built, the budgets count from the mean clock arrival at the
# tiles' registers (the pin's arrival and the view's insertion), as the
# tile's own constraints take them; with ideal clocks from the edge.
proc clock_tree_path {lib_file slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set tile_clock 0.0
if {$tree} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == core_clk"] {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no arrival of core_clk at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2 + [clock_tree_path [lindex $::env(MACRO_LIBS) 0] \
            [get_property $pin slew_max_rise]]}]
    }
    set tile_clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set budgets {bundle 605 west 675}
set groups {bundle {bundle_valid bundle_data*} west {bnd_word*}}
set crossing_lines {}
foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_cell" *] {get_full_name $cell}]] {
    set line [format "%-16s" $tile]
    foreach {group patterns} $groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $tile/$pattern]
        }
        set paths [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            append line [format "  %-6s no path" $group]
            continue
        }
        set path [lindex $paths 0]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        set arrival [expr {$arrival - $tile_clock}]
        append line [format "  %-6s arrival %6.1f margin %6.1f slack %6.1f (%s from %s)" $group $arrival \
            [expr {[dict get $budgets $group] - $arrival}] $slack [lindex [split $pin /] end] \
            [get_full_name [get_property $path startpoint]]]
    }
    lappend crossing_lines $line
}

# report
set report [open $reports/judge_$db.rpt w]
puts $report "lea_cluster_p512 at $db"
puts $report [format "%-8s %8s %8s %8s %7s %6s %7s %7s %6s %8s" strip width rows_um2 cells_um2 cells util edges excess worst \
    [expr {$stage_marked ? "gr_edges" : ""}]]
foreach strip [concat $strips [list {other 0 0 0 0}]] {
    lassign $strip name x0 x1
    set rows [dict get $row_area $name]
    set cells [dict get $cell_area $name]
    set util [expr {$rows > 0 ? 100.0 * ($cells + [dict get $tap_area $name]) / $rows : 0.0}]
    puts $report [format "%-8s %8.2f %8.1f %8.1f %7d %5.1f%% %7d %7d %6d %8s" $name [expr {$x1 - $x0}] $rows $cells \
        [dict get $cell_count $name] $util [dict get $edges $name] [dict get $excess $name] [dict get $worst $name] \
        [expr {$stage_marked ? [dict get $stage_edges $name] : ""}]]
}
puts $report "utilization counts taps; edges are the gcell edges that a global route with congestion allowed marks,\
excess their usage over capacity in tracks, worst the largest;\
gr_edges the gcell edges over the adjusted capacity in the stage's own global route (reports/route_congestion.rpt)"
puts $report [format "setup wns %.1f ps, tns %.1f ps (slow corner, %s)" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {$tree ? "propagated clocks" : "ideal clocks"}]]
puts $report [format "crossings (ps): arrival at the tile pin from %s, margin against the tile's input budget,\
slack with the tile's timing view" [expr {$tree ? [format "the tiles' mean register clock (%.1f)" $tile_clock] : "the ideal edge"}]]
foreach line $crossing_lines {
    puts $report $line
}
close $report
