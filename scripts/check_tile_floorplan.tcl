source flow/tile/settings.tcl

lassign $argv def_file chain_file
set lef_files [lrange $argv 2 end]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# cell sizes
set sizes {}
foreach lef $lef_files {
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
        if {[regexp {^SITE\s+(\S+)\s*$} $line -> site] && $site eq $site_name} {
            set in_site 1
        }
        if {[info exists in_site] && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> site_width row_height]} {
            unset in_site
        }
    }
    close $channel
}

# layout
set channel [open $def_file]
set text [read $channel]
close $channel
set section ""
set pins {}
set supply_wires {}
set components {}
set row_sites 0
set pin ""
foreach line [split $text "\n"] {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_width [expr {double($x1 - $x0) / $dbu}]
        set die_height [expr {double($y1 - $y0) / $dbu}]
        continue
    }
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)} $line -> rx ry count across]} {
        incr row_sites [expr {$count * $across}]
        lappend row_origins [list $rx $ry $count]
        continue
    }
    if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS|SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s+- (\S+) (\S+)} $line -> name master]} {
                dict set components $name $master
            }
        }
        PINS {
            if {[regexp {^\s+- (\S+)} $line -> pin]} {
                dict set pins $pin layer ""
                dict set pins $pin special [string match "*+ SPECIAL*" $line]
            }
            if {[regexp {\+ LAYER (\S+)} $line -> layer]} {
                dict lappend pins $pin layers $layer
                dict set pins $pin layer $layer
            }
            if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> px py]} {
                dict set pins $pin x [expr {double($px) / $dbu}]
                dict set pins $pin y [expr {double($py) / $dbu}]
            }
        }
        SPECIALNETS {
            foreach {all layer points} [regexp -all -inline \
                    {(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)(?! *\S*VIA)} $line] {
                set coordinates [regexp -all -inline {\( ([-\d*]+) ([-\d*]+) \)} $points]
                if {[llength $coordinates] == 6} {
                    lassign $coordinates - ax ay - bx by
                    if {$bx eq "*"} { set bx $ax }
                    if {$by eq "*"} { set by $ay }
                    lappend supply_wires [list $layer [expr {(abs($bx - $ax) + abs($by - $ay)) / double($dbu)}]]
                }
            }
        }
    }
}

set core_area [expr {$row_sites * $site_width * $row_height}]

# utilization
set cell_area 0.0
set scan_flops {}
set plain_flops {}
dict for {name master} $components {
    if {![dict exists $sizes $master]} {
        fault "no LEF size for $master ($name)"
        continue
    }
    set cell_area [expr {$cell_area + [dict get $sizes $master]}]
    if {[string match SDFH* $master]} {
        lappend scan_flops $name
    } elseif {[string match DFF* $master]} {
        lappend plain_flops $name
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
# placement repair adds to the scan netlist, and the routed cells may reach
# the planned routed share, so a placed tile lies between the two
if {$utilization < $placed_utilization - $utilization_tolerance || $utilization > $routed_utilization} {
    fault [format "utilization %.1f%% lies outside %.1f%% to %.1f%%, from the scan netlist to routing" \
        $utilization [expr {$placed_utilization - $utilization_tolerance}] $routed_utilization]
}

# outline
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $core_aspect) > 0.05 * $core_aspect} {
    fault [format "outline %.2f x %.2f um has a ratio of %.2f, not about %.2f" \
        $die_width $die_height $ratio $core_aspect]
}

# routing layers
set allowed {M1 M2 M3 M4 M5 M6}
foreach layer [list $min_routing_layer $max_routing_layer] {
    if {$layer ni $allowed} {
        fault "routing layer $layer lies outside M1 to M6"
    }
}
if {$max_routing_layer ne "M6"} {
    fault "the top routing layer is $max_routing_layer, not M6"
}

# pins
set edge_slack 0.5
dict for {name pin} $pins {
    foreach layer [dict get $pin layers] {
        if {$layer ni $allowed} {
            fault "pin $name has a shape on $layer"
        }
    }
    if {[dict get $pin special]} {
        foreach layer [dict get $pin layers] {
            if {$layer ne "M6"} {
                fault "supply pin $name has a shape on $layer, not on the M6 straps"
            }
        }
        continue
    }
    set planned ""
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    if {$planned eq ""} {
        fault "pin $name has no planned edge"
        continue
    }
    set x [dict get $pin x]
    set y [dict get $pin y]
    if {$x < $edge_slack} {
        set edge west
    } elseif {$x > $die_width - $edge_slack} {
        set edge east
    } elseif {$y < $edge_slack} {
        set edge south
    } elseif {$y > $die_height - $edge_slack} {
        set edge north
    } else {
        set edge inside
    }
    set layer [dict get $pin layer]
    set planned_layer [expr {$planned eq "south" ? $south_pin_layer : $side_pin_layer}]
    if {$edge ne $planned} {
        fault [format "pin %s is on the %s edge at (%.2f, %.2f), planned %s" $name $edge $x $y $planned]
    } elseif {$layer ne $planned_layer} {
        fault "pin $name is on $layer, planned $planned_layer"
    } elseif {$planned ne "south" && $y > $die_height / 2} {
        fault [format "pin %s at y %.2f lies above the southern half" $name $y]
    }
}

set middle [expr {$die_width / 2}]
set bundle [lmap name [dict keys $pins] {
    expr {[string match bundle_* $name] ? [dict get $pins $name x] : [continue]}
}]
if {[llength $bundle]} {
    set centre [expr {[tcl::mathop::+ {*}$bundle] / [llength $bundle]}]
    if {abs($centre - $middle) > 0.02 * $die_width} {
        fault [format "bundle pins are centred at x %.2f, not under the middle %.2f" $centre $middle]
    }
}
if {[dict exists $pins core_clk] && abs([dict get $pins core_clk x] - $middle) > 1.0} {
    fault [format "core_clk at x %.2f is not at the middle of the south edge" [dict get $pins core_clk x]]
}

# supply on M3 and M4
# via stacks from the rails to the M5 straps put short landings there, so
# only wires longer than a landing count as supply shapes
set landing 0.2
set landings 0
foreach wire $supply_wires {
    lassign $wire layer length
    if {$layer ni $allowed} {
        fault "supply wire on $layer"
    }
    if {$layer in {M3 M4}} {
        if {$length > $landing} {
            fault [format "supply wire of %.2f um on %s" $length $layer]
        } else {
            incr landings
        }
    }
}

# scan chains
set chains {}
set channel [open $chain_file]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position instance
    dict lappend chains $chain $instance
}
close $channel
if {[dict size $chains] != $scan_chain_count || $scan_chain_count != 4} {
    fault "[dict size $chains] scan chains, planned 4"
}
set lengths [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]
if {[llength $lengths]} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > max(1, 0.02 * $mean)} {
        fault "scan chain lengths $lengths differ by $spread"
    }
}
set chained [concat {*}[dict values $chains]]
if {[llength [lsort -unique $chained]] != [llength $chained]} {
    fault "a flop stands in more than one place of the scan chains"
}
set missing [lmap name $scan_flops { expr {$name in $chained ? [continue] : $name} }]
if {[llength $missing]} {
    fault "[llength $missing] scan flops are in no chain, such as [lindex $missing 0]"
}
foreach name $plain_flops {
    set allowed_plain 0
    foreach pattern $scan_keep_plain {
        if {[string match $pattern $name]} {
            set allowed_plain 1
        }
    }
    if {!$allowed_plain} {
        fault "flop $name is not a scan flop"
    }
}

puts [format "outline %.2f x %.2f um, utilization %.1f%%, %d pins, %d supply landings on M3 and M4, chains %s" \
    $die_width $die_height $utilization [dict size $pins] $landings $lengths]
if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL: $text"
    }
    exit 1
}
puts "floorplan check passed"
