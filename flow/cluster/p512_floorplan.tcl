# lea_cluster_p512's floorplan: release 1.3's (flow/cluster/floorplan.tcl) with the
# program pairs of fakeram7_256x256 and their gaps open to cells
source flow/cluster/settings.tcl
set build $::env(BUILD_DIR)

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

# the instance and pin of a macro that a net reaches
proc macro_pins_on {net master} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# tile pins in the combinational fan-in of a pin, up to a depth
proc tile_pins_behind {iterm depth} {
    global tile_cell
    set found {}
    set front [list $iterm]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach sink $front {
            set net [$sink getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master getName] eq $tile_cell} {
                    lappend found [list $inst [[$driver getMTerm] getName]]
                } elseif {![$master isBlock] && ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_sequential]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next $input
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design lea_cluster
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign [master_size $tile_cell] tile_width tile_height

# outline
# columns repeat at the tile width plus one channel, rounded down to the site grid so that a
# channel never grows past its limit.
set column_pitch [snap_down [expr {$tile_width + $channel_width}] $site_width]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$core_margin + [snap [expr {$west_margin - $core_margin}] $site_width] + $column * $column_pitch}]
}
set die_width [expr {[lindex $column_x 3] + $tile_width + [snap $east_margin $site_width]}]

set south_row_y [expr {$core_margin + [snap [expr {$south_margin - $core_margin}] $row_height]}]
set spine_bottom [expr {$core_margin + ceil(($south_row_y + $tile_height - $core_margin) / $row_height - 1e-6) * $row_height}]
set spine_top [expr {$spine_bottom + [snap $spine_height $row_height]}]
set north_row_y $spine_top
set die_height [expr {$core_margin + [snap [expr {$north_row_y + $tile_height + $north_margin - $core_margin}] $row_height] + $core_margin}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# tiles by their scan chains
# chain 4c enters tile (0, c) from scan_in[4c], and that tile's scan_out[0] feeds tile (1, c).
set tiles [instances_of $tile_cell]
if {[llength $tiles] != 8} {
    error "expected 8 $tile_cell instances, found [llength $tiles]"
}
for {set column 0} {$column < 4} {incr column} {
    set port_net [$block findNet "scan_in\[[expr {4 * $column}]\]"]
    set north [lsearch -inline -exact -index 1 [macro_pins_on $port_net $tile_cell] "scan_in\[0\]"]
    if {$north eq ""} {
        error "no tile on scan_in\[[expr {4 * $column}]\]"
    }
    set north [lindex $north 0]
    set link [[$north findITerm "scan_out\[0\]"] getNet]
    set south [lsearch -inline -exact -index 1 [macro_pins_on $link $tile_cell] "scan_in\[0\]"]
    if {$south eq ""} {
        error "no tile follows [$north getName] on its chain"
    }
    set south [lindex $south 0]
    set tile_at(0,$column) $north
    set tile_at(1,$column) $south
    set position([$north getName]) [list 0 $column]
    set position([$south getName]) [list 1 $column]
}

foreach key [lsort [array names tile_at]] {
    lassign [split $key ,] row column
    if {$row == 0} {
        place_macro -macro_name [$tile_at($key) getName] -location [list [lindex $column_x $column] $north_row_y] -orientation R0
    } else {
        place_macro -macro_name [$tile_at($key) getName] -location [list [lindex $column_x $column] $south_row_y] -orientation MX
    }
}

# place_macro shifts each tile onto the tracks of its pins, so the columns follow the tiles
# as placed.
set column_x [lmap column {0 1 2 3} {ord::dbu_to_microns [lindex [$tile_at(0,$column) getLocation] 0]}]
set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [[$tile_at(1,0) getBBox] yMax]])}]

# bundle pin centre
set bundle_x {}
foreach mterm [[[ord::get_db] findMaster $tile_cell] getMTerms] {
    if {[string match "bundle_data*" [$mterm getName]]} {
        set box [$mterm getBBox]
        lappend bundle_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set bundle_centre [expr {([tcl::mathfunc::min {*}$bundle_x] + [tcl::mathfunc::max {*}$bundle_x]) / 2}]

# value stores
# column c's pair is written from its tiles' exports: the value plane from exp_word[0] and the
# unknown plane from exp_word[32]. the pair is stacked at the west end of the column with pins
# facing west, value plane on top. the gap keeps the unknown plane's top pin clear of the value
# plane's lowest supply bar on M4, which the router otherwise shorts.
lassign [master_size $store_cell] store_width store_height
set store_y [expr {$spine_bottom + [snap [expr {($spine_top - $spine_bottom - 2 * $store_height - $store_gap) / 2}] $row_height]}]
foreach sram [instances_of $store_cell] {
    set hits [tile_pins_behind [$sram findITerm "wd_in\[0\]"] 8]
    if {![llength $hits]} {
        error "[$sram getName] is written by no tile"
    }
    lassign [lindex $hits 0] writer bit
    lassign $position([$writer getName]) row column
    set x [lindex $column_x $column]
    if {$bit eq "exp_word\[0\]"} {
        place_macro -macro_name [$sram getName] -location [list $x [expr {$store_y + $store_height + $store_gap}]] -orientation R0
    } elseif {$bit eq "exp_word\[32\]"} {
        place_macro -macro_name [$sram getName] -location [list $x $store_y] -orientation R0
    } else {
        error "[$sram getName] is written from [$writer getName]/$bit"
    }
}

# program srams
# each reaches its tile's bundle pins through the half-select multiplexer, and
# its upper half through the hold register too, so it is matched to its tile
# through the cone of rd_out[0]. row 0's is turned (S) so that its pins face
# east and its read pins lie at its north end, row 1's stays upright (N), and
# the two face each other across the gap under the bundle pins.
# in columns 1 to 3 the gap's east side stays where release 1.3's 14 um gap
# put it, so that the east logic strip keeps what it can, and its west side
# moves west until program_strip_min is left behind the value stores, whose
# pins face the other way. column 0's pair moves east until the strip west of
# it holds rows of column0_strip_rows, for the input stream's read side and
# the boundary selects; east of it a strip of column0_east_rows stays at
# column 1's value stores' pin front, for column 1's boundary selects, and
# the gap takes the rest.
proc tile_pins_ahead {iterm depth} {
    global tile_cell
    set found {}
    set seen {}
    set front [list $iterm]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach driver $front {
            set net [$driver getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                set master [$inst getMaster]
                if {[$master getName] eq $tile_cell} {
                    lappend found [list $inst [[$sink getMTerm] getName]]
                } elseif {![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next $output
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

lassign [master_size $program_cell] program_width program_height
set program_y [expr {$spine_bottom + [snap [expr {($spine_top - $spine_bottom - $program_height) / 2}] $row_height]}]
set halo_x [lindex $row_halo 0]
# the row cutter trims each row to whole sites inside the halos and counts
# the width left after the end caps against row_min_width, so a strip that
# must hold rows of a given width is kept that much wider: at exactly 14 um
# inside the halos column 0's west strip had none
set cap_width [lindex [master_size $tap_cell] 0]
proc strip_for_rows {rows} {
    expr {2 * $::halo_x + $rows + 2 * $::site_width + 2 * $::cap_width}
}
proc on_sites {x} {
    expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}
set gaps {}
for {set column 0} {$column < 4} {incr column} {
    set store_east [expr {[lindex $column_x $column] + $store_width}]
    if {$column > 0} {
        set west_side [on_sites [expr {$store_east + $program_strip_min + $program_width}]]
        set east_side [expr {[lindex $column_x $column] + $bundle_centre + $program_gap / 2}]
    } else {
        set west_side [on_sites [expr {$store_east + [strip_for_rows $column0_strip_rows] + $program_width}]]
        set east_side [expr {floor(([lindex $column_x 1] - [strip_for_rows $column0_east_rows] - $program_width) \
            / $site_width + 1e-6) * $site_width}]
    }
    lappend gaps [list $west_side [expr {$east_side - $west_side}]]
}

foreach sram [instances_of $program_cell] {
    set hits [lsearch -all -inline -glob -index 1 [tile_pins_ahead [$sram findITerm "rd_out\[0\]"] 6] "bundle_data*"]
    set tiles [lsort -unique [lmap hit $hits {[lindex $hit 0] getName}]]
    if {[llength $tiles] != 1} {
        error "[$sram getName] reaches the bundle pins of [llength $tiles] tiles ($tiles)"
    }
    lassign $position([lindex $tiles 0]) row column
    lassign [lindex $gaps $column] west_side gap
    if {$row == 0} {
        place_macro -macro_name [$sram getName] -location [list [snap [expr {$west_side - $program_width}] $site_width] $program_y] \
            -orientation R180
    } else {
        place_macro -macro_name [$sram getName] -location [list [snap [expr {$west_side + $gap}] $site_width] $program_y] \
            -orientation R0
    }
    set placed_column([$sram getName]) [list $row $column]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "[$inst getName] was not placed"
        }
        $inst setPlacementStatus FIRM
    }
}

# strips and gaps
# rows stop 2.16 um short of every macro side, which clears the pin fronts of
# the value stores and of the program pairs. the gaps are left open to cells
# for the multiplexers, hold registers and merges beside the SRAMs. the
# spine's strips and gaps are written for the judging of the floorplan.
set strips {}
for {set column 0} {$column < 4} {incr column} {
    set boxes {}
    foreach inst [instances_of $program_cell] {
        if {[lindex $placed_column([$inst getName]) 1] == $column} {
            lappend boxes [$inst getBBox]
        }
    }
    set xs [lsort -real [concat {*}[lmap box $boxes {list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]}]]]
    set store_east [expr {[lindex $column_x $column] + $store_width}]
    set next_store [expr {$column < 3 ? [lindex $column_x [expr {$column + 1}]] : $die_width - $core_margin}]
    lappend strips [list "west_$column" $store_east [lindex $xs 0]]
    lappend strips [list "gap_$column" [lindex $xs 1] [lindex $xs 2]]
    lappend strips [list "east_$column" [lindex $xs 3] $next_store]
}
file mkdir $build/reports
set channel [open $build/reports/strips.tsv w]
puts $channel "strip\tx0\tx1\ty0\ty1\twidth\trow_width"
foreach strip $strips {
    lassign $strip name x0 x1
    set rows [expr {$x1 - $x0 - ($name eq "east_3" ? 1 : 2) * $halo_x}]
    puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $x0 $x1 $spine_bottom $spine_top [expr {$x1 - $x0}] \
        [expr {$rows >= $row_min_width ? $rows : 0}]]
}
close $channel

# rows and taps
# rows in the channels and in the margins beside the tiles are too short for a tap, so they
# are dropped, which keeps logic out of them.
cut_rows -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] \
    -row_min_width $row_min_width -row_min_height $row_min_height
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] \
    -row_min_width $row_min_width -row_min_height $row_min_height

# a build that keeps another layout's pins reads them from that layout's DEF:
# each signal pin's layer and rectangle, placed where it was. a pin missing
# from the DEF, or one that lands elsewhere, stops the floorplan.
proc place_reference_pins {def} {
    set block [ord::get_db_block]
    set f [open $def]
    set dbu 0
    set in_pins 0
    set name ""
    set pins {}
    while {[gets $f line] >= 0} {
        set words [string map {( " " ) " " ; " "} $line]
        if {!$in_pins} {
            if {[lindex $words 0] eq "UNITS"} { set dbu [lindex $words 3] }
            if {[lindex $words 0] eq "PINS"} { set in_pins 1 }
            continue
        }
        if {[lindex $words 0] eq "END"} { break }
        switch -- [lindex $words 0] {
            "-" {
                set name [expr {[lsearch -exact $words SPECIAL] < 0 ? [lindex $words 1] : ""}]
            }
            "+" {
                if {$name eq ""} { continue }
                switch -- [lindex $words 1] {
                    LAYER { set rect [list [lindex $words 2] {*}[lrange $words 3 6]] }
                    PLACED - FIXED {
                        if {[lindex $words 4] ne "N"} {
                            error "pin $name of $def is not placed N"
                        }
                        lassign [lrange $words 2 3] x y
                        lassign $rect layer x0 y0 x1 y1
                        dict set pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                            [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                }
            }
        }
    }
    close $f
    if {$dbu == 0 || [dict size $pins] == 0} {
        error "no units or no pins read from $def"
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "pin $name is not in $def"
        }
        lassign [dict get $pins $name] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set placed [list [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$placed ne [list $layer $x0 $y0 $x1 $y1]} {
            error "pin $name placed at $placed, not at $layer $x0 $y0 $x1 $y1 as in $def"
        }
        dict unset pins $name
    }
    if {[dict size $pins] > 0} {
        error "pins of $def that the design lacks: [dict keys $pins]"
    }
    puts "pins: [llength [$block getBTerms]] terminals, signal pins placed as in $def"
}

# pins
# the clocks sit side by side at the middle of the north edge, over the central channel. AHB
# pins gather around them, the exchange pins face the spine's ends, and test pins take the
# south edge.
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $north_pin_layer \
    -location [list [expr {$middle - $clock_pin_gap / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name fabric_clk -layer $north_pin_layer \
    -location [list [expr {$middle + $clock_pin_gap / 2}] $die_height] -force_to_die_boundary

set north [lsearch -all -inline -not -regexp [port_names [dict get $pin_edges north]] {_clk$}]
set_io_pin_constraint -pin_names $north \
    -region top:[expr {$middle - $north_pin_span / 2}]-[expr {$middle + $north_pin_span / 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_edges west]] \
    -region left:[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_edges east]] \
    -region right:[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]
set_io_pin_constraint -pin_names [port_names [dict get $pin_edges south]] -region bottom:*
if {$pin_reference eq ""} {
    place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer -min_distance $pin_min_distance
} else {
    place_reference_pins $pin_reference
}

# outline report
file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-36s %-16s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
